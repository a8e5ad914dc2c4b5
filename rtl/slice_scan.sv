// Boundary scanner, pending retries and the drain timeout settle
//
// At scan_go we snapshot the occupied slots and read slots 0 to 255, one per cycle, from all
// three record SRAMs. A leaving atom is rebased and goes into the departure buffer, or when the
// buffer is full its slot is marked pending and read again after the scan. A record with bad
// parity never leaves, on a scan or a retry read, and stays like a range error. A staying atom
// gets its {mask, cell} written and its cell counted. In settle mode the buffered atoms go back
// to the pending vector and every pending atom stays in its slot.
module slice_scan
  import amu_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic scan_go,
  input  logic scan_close,
  input  logic settle_go,
  input  logic settle,
  input  logic [HALO_BITS-1:0] halo,
  input  logic [HALO_BITS-1:0] halo_high,
  input  logic halo_on,
  input  logic [SLOTS-1:0] free_map,
  input  logic arrivals_idle,

  output logic scanning,
  output logic scan_read,
  output logic retry_read,
  output logic [SLOT_BITS-1:0] read_slot,
  input  logic retry_grant,
  input  logic [RECORD_BITS-1:0] read_data,

  output logic mask_write,
  output logic [SLOT_BITS-1:0] mask_slot,
  output logic [31:0] mask_word,

  output logic dep_valid,
  output logic [2:0] dep_port,
  output logic [5:0] dep_dest,
  output logic [RECORD_BITS-1:0] dep_data,
  input  logic dep_ready,
  output logic [15:0] depart_group,
  output logic [15:0] depart_bit,
  output logic [15:0] depart_group_next_fire,
  output logic [15:0] depart_group_next_hold,

  output logic err_parity,
  output logic err_range,
  output logic scan_done,
  output logic dep_empty,
  output logic settle_done
);

  localparam int GROUPS = 16;
  localparam int WIDTH = 16;
  localparam logic [1:0] KIND_SCAN = 2'd0;
  localparam logic [1:0] KIND_RETRY = 2'd1;
  localparam logic [1:0] KIND_SETTLE = 2'd2;

  // scanner
  logic scanning_q;
  logic scan_issued_q;
  logic [1:0] tail_q;
  logic tail_over;
  logic [SLOT_BITS-1:0] scan_slot_q;
  logic [SLOTS-1:0] snapshot_q;
  logic snapshot_clk;
  logic scan_occupied;

  // pending vector and next retry
  logic [SLOTS-1:0] pending_q;
  logic [SLOTS-1:0] pending_d;
  logic [GROUPS-1:0] pending_summary_q;
  logic [GROUPS-1:0] pending_summary_d;
  logic candidate_valid_q;
  logic [SLOT_BITS-1:0] candidate_slot_q;
  logic [GROUPS-1:0] candidate_group_q;
  logic [WIDTH-1:0] candidate_bit_q;
  logic [GROUPS-1:0][WIDTH-1:0] pending_words;
  logic [GROUPS-1:0] find_group;
  logic [WIDTH-1:0] find_word;
  logic [WIDTH-1:0] find_left;
  logic [WIDTH-1:0] find_bit;
  logic issued_in_group;
  logic set_valid;
  logic [SLOT_BITS-1:0] set_slot;
  logic [GROUPS-1:0] set_group;
  logic [WIDTH-1:0] set_bit;
  logic [GROUPS-1:0] clear_group;

  // settle
  logic settle_mode_q;
  logic settle_next;

  // read pipeline
  logic issue;
  logic retry_ready;
  logic [2:0] in_flight;
  logic s1_valid_q;
  logic [1:0] s1_kind_q;
  logic [SLOT_BITS-1:0] s1_slot_q;
  logic s2_valid_q;
  logic [1:0] s2_kind_q;
  logic [SLOT_BITS-1:0] s2_slot_q;
  logic [RECORD_BITS-1:0] s2_data_q;
  logic s2_parity_good_q;
  logic s2_clk;

  // record processing
  logic [POS_BITS-1:0] pos_x;
  logic [POS_BITS-1:0] pos_y;
  logic [POS_BITS-1:0] pos_z;
  logic [1:0] code_x;
  logic [1:0] code_y;
  logic [1:0] code_z;
  logic out_of_range;
  logic leaving;
  logic [2:0] port;
  logic [RECORD_BITS-1:0] rebased;
  logic [CELL_BITS-1:0] cell_index;
  logic [NEIGHBORS-1:0] mask;
  logic wants_leave;
  logic push;
  logic park;
  logic stay;

  // departure buffer
  logic [2:0] buffer_count;
  logic dropped;
  logic [SLOT_BITS-1:0] dropped_slot;

  // status
  logic mask_write_q;
  logic [SLOT_BITS-1:0] mask_slot_q;
  logic [31:0] mask_word_q;
  logic err_parity_q;
  logic err_range_q;
  logic scan_done_q;
  logic dep_empty_q;
  logic settle_done_q;
  logic pipeline_busy;

  // scan sequence
  // The tail after the last read lasts a fixed three cycles, the pipeline's depth, so that
  // scan_done and the reopening of the slot channel never depend on the last slots' contents.
  assign tail_over = (tail_q == 2'd3) && !pipeline_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning_q <= 1'b0;
      scan_issued_q <= 1'b0;
      scan_slot_q <= '0;
      tail_q <= '0;
    end else if (scan_go) begin
      scanning_q <= 1'b1;
      scan_issued_q <= 1'b0;
      scan_slot_q <= '0;
      tail_q <= '0;
    end else if (scanning_q) begin
      scan_slot_q <= scan_slot_q + 1'b1;
      if (scan_slot_q == SLOT_BITS'(SLOTS - 1)) begin
        scanning_q <= 1'b0;
        scan_issued_q <= 1'b1;
      end
    end else if (scan_issued_q) begin
      if (tail_q != 2'd3) begin
        tail_q <= tail_q + 2'd1;
      end else if (!pipeline_busy) begin
        scan_issued_q <= 1'b0;
      end
    end
  end

  // occupancy snapshot
  clock_gate snapshot_gate (
    .clk(clk),
    .enable(scan_go | !rst_n),
    .test_enable(test_mode),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= ~free_map;
  end

  assign scan_occupied = snapshot_q[scan_slot_q];

  // settle mode
  // settle_go and settle come straight from the ports, so that settle mode starts in the
  // cycle after settle_go. dep_valid is then low from that cycle, and a retry read in flight
  // returns into settle mode and stays in its slot instead of entering the buffer.
  assign settle_next = (settle_go & settle) | (settle_mode_q & !scan_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_mode_q <= 1'b0;
    end else begin
      settle_mode_q <= settle_next;
    end
  end

  // retry and settle reads
  always_comb begin
    in_flight = '0;
    if (s1_valid_q && s1_kind_q == KIND_RETRY) begin
      in_flight = in_flight + 3'd1;
    end
    if (s2_valid_q && s2_kind_q == KIND_RETRY) begin
      in_flight = in_flight + 3'd1;
    end
  end

  always_comb begin
    if (settle_mode_q) begin
      retry_ready = candidate_valid_q & arrivals_idle;
    end else begin
      retry_ready = candidate_valid_q & scan_done_q & ((buffer_count + in_flight) < 3'd4);
    end
  end

  assign scanning = scanning_q;
  assign scan_read = scanning_q & scan_occupied;
  assign retry_read = retry_ready & !scanning_q;
  assign read_slot = scanning_q ? scan_slot_q : candidate_slot_q;
  assign issue = retry_read & retry_grant;

  // next pending slot
  // The candidate just issued is still set in pending_q, so it is masked here. When it was
  // the last one of its group we find nothing this cycle and pick the next group a cycle
  // later, once the summary has caught up.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pending_words[g] = pending_q[g * WIDTH +: WIDTH];
    end
  end

  assign find_group = lowest_one(pending_summary_q);

  always_comb begin
    find_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      find_word = find_word | (pending_words[g] & {WIDTH{find_group[g]}});
    end
  end

  assign issued_in_group = issue & (|(find_group & candidate_group_q));
  assign find_left = find_word & ~(candidate_bit_q & {WIDTH{issued_in_group}});
  assign find_bit = lowest_one(find_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= (|find_left) & !scan_go;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot_q <= {index_of(find_group), index_of(find_bit)};
    candidate_group_q <= find_group;
    candidate_bit_q <= find_bit;
  end

  // pending vector
  assign set_valid = park | dropped;
  assign set_slot = park ? s2_slot_q : dropped_slot;
  assign set_group = decode16(set_slot[7:4]) & {GROUPS{set_valid}};
  assign set_bit = decode16(set_slot[3:0]);
  assign clear_group = candidate_group_q & {GROUPS{issue}};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < WIDTH; b++) begin
        pending_d[g * WIDTH + b] = (pending_q[g * WIDTH + b] | (set_group[g] & set_bit[b]))
                                 & ~(clear_group[g] & candidate_bit_q[b]);
      end
      pending_summary_d[g] = |pending_d[g * WIDTH +: WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || scan_go) begin
      pending_q <= '0;
      pending_summary_q <= '0;
    end else begin
      pending_q <= pending_d;
      pending_summary_q <= pending_summary_d;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= scan_read | issue;
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (scanning_q) begin
      s1_kind_q <= KIND_SCAN;
    end else if (settle_mode_q) begin
      s1_kind_q <= KIND_SETTLE;
    end else begin
      s1_kind_q <= KIND_RETRY;
    end
    s1_slot_q <= read_slot;
    s2_kind_q <= s1_kind_q;
    s2_slot_q <= s1_slot_q;
  end

  clock_gate s2_gate (
    .clk(clk),
    .enable(s1_valid_q | !rst_n),
    .test_enable(test_mode),
    .gated_clk(s2_clk)
  );

  // The parity is checked on the SRAM read data and registered beside the record, which keeps
  // the parity trees off the leave decision and the allocator's departure group behind it.
  always_ff @(posedge s2_clk) begin
    s2_data_q <= read_data;
    s2_parity_good_q <= record_parity_ok(read_data);
  end

  // classify, rebase and place
  assign pos_x = s2_data_q[25:0];
  assign pos_y = s2_data_q[51:26];
  assign pos_z = s2_data_q[89:64];
  assign code_x = pos_x[POS_BITS-1 -: 2];
  assign code_y = pos_y[POS_BITS-1 -: 2];
  assign code_z = pos_z[POS_BITS-1 -: 2];
  assign out_of_range = (code_x == 2'b10) | (code_y == 2'b10) | (code_z == 2'b10);
  assign leaving = s2_parity_good_q & !out_of_range
                 & ((code_x != OFFSET_ZERO) | (code_y != OFFSET_ZERO) | (code_z != OFFSET_ZERO));

  always_comb begin
    if (code_x != OFFSET_ZERO) begin
      port = code_x[1] ? 3'(PORT_MINUS_X) : 3'(PORT_PLUS_X);
    end else if (code_y != OFFSET_ZERO) begin
      port = code_y[1] ? 3'(PORT_MINUS_Y) : 3'(PORT_PLUS_Y);
    end else begin
      port = code_z[1] ? 3'(PORT_MINUS_Z) : 3'(PORT_PLUS_Z);
    end
  end

  // Rebasing by 2^24 only clears the two top bits of each out-of-box coordinate. Each parity
  // bit drops the cleared bits of its own group rather than being computed afresh, so a record
  // with bad parity would keep it.
  always_comb begin
    rebased = s2_data_q;
    rebased[25:24] = 2'b00;
    rebased[51:50] = 2'b00;
    rebased[89:88] = 2'b00;
    rebased[60] = s2_data_q[60] ^ s2_data_q[24];
    rebased[61] = s2_data_q[61] ^ s2_data_q[25];
    rebased[62] = s2_data_q[62] ^ s2_data_q[50];
    rebased[63] = s2_data_q[63] ^ s2_data_q[51];
    rebased[125] = s2_data_q[125] ^ s2_data_q[88];
    rebased[126] = s2_data_q[126] ^ s2_data_q[89];
  end

  slice_place place (
    .pos_x(pos_x),
    .pos_y(pos_y),
    .pos_z(pos_z),
    .halo(halo),
    .halo_high(halo_high),
    .halo_on(halo_on),
    .cell_index(cell_index),
    .mask(mask)
  );

  // leave, park or stay
  assign wants_leave = s2_valid_q & leaving & (s2_kind_q != KIND_SETTLE) & !settle_mode_q;
  assign push = wants_leave & ((s2_kind_q == KIND_RETRY) | (buffer_count < 3'd4));
  assign park = wants_leave & (s2_kind_q == KIND_SCAN) & (buffer_count == 3'd4);
  assign stay = s2_valid_q & !wants_leave;

  slice_depart depart (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push_valid(push),
    .push_slot(s2_slot_q),
    .push_port(port),
    .push_dest({code_z, code_y, code_x}),
    .push_data(rebased),
    .drop(settle_mode_q),
    .offer_next(!settle_next),
    .dep_valid(dep_valid),
    .dep_port(dep_port),
    .dep_dest(dep_dest),
    .dep_data(dep_data),
    .dep_ready(dep_ready),
    .head_group(depart_group),
    .head_bit(depart_bit),
    .head_group_next_fire(depart_group_next_fire),
    .head_group_next_hold(depart_group_next_hold),
    .dropped(dropped),
    .dropped_slot(dropped_slot),
    .count(buffer_count)
  );

  // mask write and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_write_q <= 1'b0;
      err_parity_q <= 1'b0;
      err_range_q <= 1'b0;
    end else begin
      mask_write_q <= stay;
      err_parity_q <= s2_valid_q & (s2_kind_q == KIND_SCAN) & !s2_parity_good_q;
      err_range_q <= s2_valid_q & (s2_kind_q == KIND_SCAN) & out_of_range;
    end
  end

  always_ff @(posedge clk) begin
    mask_slot_q <= s2_slot_q;
    mask_word_q <= {mask, cell_index};
  end

  // status
  // scan_done and dep_empty are both taken from registered state a cycle after the last
  // scan result, so they never disagree about the last push.
  assign pipeline_busy = s1_valid_q | s2_valid_q | mask_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_done_q <= 1'b0;
      dep_empty_q <= 1'b1;
      settle_done_q <= 1'b0;
    end else begin
      if (scan_go || scan_close) begin
        scan_done_q <= 1'b0;
      end else if (scan_issued_q && tail_over) begin
        scan_done_q <= 1'b1;
      end
      dep_empty_q <= (pending_summary_q == '0) & (buffer_count == 3'd0) & !s1_valid_q & !s2_valid_q;
      settle_done_q <= settle_mode_q & (pending_summary_q == '0) & (buffer_count == 3'd0) & !pipeline_busy;
    end
  end

  assign mask_write = mask_write_q;
  assign mask_slot = mask_slot_q;
  assign mask_word = mask_word_q;
  assign err_parity = err_parity_q;
  assign err_range = err_range_q;
  assign scan_done = scan_done_q;
  assign dep_empty = dep_empty_q;
  assign settle_done = settle_done_q;

endmodule
