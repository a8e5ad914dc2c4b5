// Torus receive port: pin register, flit checks, receive buffer and credits
//
// A flit is captured at the pin and checked in the next cycle, and a good atom
// goes straight into the head register (arr_data) when the buffer is empty, so
// arr_valid rises two cycles after rx_valid. Later atoms wait in a store behind
// the head, and a good marker is reported by its source index. Every flit
// returns one credit, an atom when the steering takes it and any other at once.
module xchg_rx
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [15:0] step,

  input  logic rx_valid,
  input  logic [FLIT_BITS-1:0] rx_data,
  output logic rx_credit,

  output logic arr_valid,
  output logic [RECORD_BITS-1:0] arr_data,
  input  logic arr_ready,

  output logic marker_accept,
  output logic [4:0] marker_source,
  output logic rx_atom,
  output logic err_bad_header,
  output logic err_wrong_step,
  output logic err_parity
);

  localparam int STORE_DEPTH = RX_BUFFER_DEPTH - 1;
  localparam int STORE_BITS = $clog2(STORE_DEPTH);
  localparam logic [3:0] CREDIT_HOLDOFF = 4'd8;

  // pin registers
  // These have no reset, so that nothing but the flop sits behind the pin.
  // The router holds rx_valid low during the core reset, and every flop fed
  // by pin_valid is itself reset.
  logic pin_valid;
  logic [FLIT_BITS-1:0] pin_flit;

  always_ff @(posedge clk) begin
    pin_valid <= rx_valid;
    pin_flit <= rx_data;
  end

  // header and record checks
  logic [HEADER_BITS-1:0] header;
  logic [RECORD_BITS-1:0] record;
  logic [5:0] source_offset;
  logic kind_ok;
  logic codes_ok;
  logic header_ok;
  logic is_atom;
  logic step_ok;
  logic record_ok;
  logic store_full;
  logic bad_header;
  logic wrong_step;
  logic bad_record;
  logic atom_accept;
  logic drop_credit;

  // expected step
  // The step is registered here because it comes from the top's registers with no
  // register after the pin. STEP advances at the edge that raises step_done and this
  // copy one edge later, so a flit sampled while step_done is high is checked against
  // the new step, and one sampled at the edge that raises it against the old one.
  logic [15:0] step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= step;
    end
  end

  assign header = pin_flit[HEADER_BITS-1:0];
  assign record = pin_flit[FLIT_BITS-1:HEADER_BITS];
  assign source_offset = header[HDR_SOURCE_LSB+:6];

  always_comb begin
    kind_ok = header[1:0] == KIND_ATOM || header[1:0] == KIND_MARKER;
    codes_ok = 1'b1;
    for (int axis = 0; axis < 6; axis++) begin
      if (header[HDR_DEST_LSB+2*axis+:2] == 2'b10) begin
        codes_ok = 1'b0;
      end
    end
    header_ok = kind_ok && codes_ok && ^header == 1'b0 && source_offset != 6'd0 && header[HDR_PARITY-1:HDR_STEP_PARITY+1] == '0;
    is_atom = header[1:0] == KIND_ATOM;
    // Atoms are held to the whole step number like markers, because the step parity alone
    // lets an atom two steps old through.
    step_ok = header[HDR_STEP_LSB+:16] == step_q;
    record_ok = record_parity_ok(record);

    bad_header = pin_valid && !header_ok;
    wrong_step = pin_valid && header_ok && !step_ok;
    bad_record = pin_valid && header_ok && step_ok && is_atom && !record_ok;
    marker_accept = pin_valid && header_ok && step_ok && !is_atom;
    atom_accept = pin_valid && header_ok && step_ok && is_atom && record_ok && !store_full;
    drop_credit = pin_valid && !atom_accept;
  end

  assign marker_source = neighbor_index(source_offset[1:0], source_offset[3:2], source_offset[5:4]);

  // event pulses
  logic rx_atom_q;
  logic bad_header_q;
  logic wrong_step_q;
  logic bad_record_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_atom_q <= 1'b0;
      bad_header_q <= 1'b0;
      wrong_step_q <= 1'b0;
      bad_record_q <= 1'b0;
    end else begin
      rx_atom_q <= atom_accept;
      bad_header_q <= bad_header;
      wrong_step_q <= wrong_step;
      bad_record_q <= bad_record;
    end
  end

  // receive buffer control
  logic head_valid;
  logic [STORE_BITS-1:0] store_write;
  logic [STORE_BITS-1:0] store_read;
  logic [STORE_BITS:0] store_count;
  logic pop;
  logic head_free;
  logic store_empty;
  logic head_load;
  logic store_push;
  logic store_pop;

  always_comb begin
    pop = head_valid && arr_ready;
    head_free = !head_valid || pop;
    store_empty = store_count == '0;
    store_full = store_count == (STORE_BITS + 1)'(STORE_DEPTH);
    head_load = head_free && (!store_empty || atom_accept);
    store_pop = head_free && !store_empty;
    store_push = atom_accept && !(head_free && store_empty);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
    end else begin
      head_valid <= !head_free || head_load;
      if (store_push) begin
        store_write <= (store_write == STORE_BITS'(STORE_DEPTH - 1)) ? '0 : store_write + 1'b1;
      end
      if (store_pop) begin
        store_read <= (store_read == STORE_BITS'(STORE_DEPTH - 1)) ? '0 : store_read + 1'b1;
      end
      store_count <= store_count + (STORE_BITS + 1)'(store_push) - (STORE_BITS + 1)'(store_pop);
    end
  end

  // receive buffer banks
  logic [RECORD_BITS-1:0] store_record [STORE_DEPTH];
  logic [RECORD_BITS-1:0] head_record;
  logic head_enable;
  logic head_clock;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic entry_enable;
    logic entry_clock;
    logic [RECORD_BITS-1:0] entry_record;

    assign entry_enable = (store_push && store_write == STORE_BITS'(entry)) | !rst_n;

    clock_gate entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(test_mode),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_record <= record;
    end

    assign store_record[entry] = entry_record;
  end

  assign head_enable = head_load | !rst_n;

  clock_gate head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(test_mode),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_record <= store_empty ? record : store_record[store_read];
  end

  // credit return
  // After reset the buffer's credits are held back for CREDIT_HOLDOFF cycles,
  // because the router clears its own count during that time and would lose
  // an earlier pulse.
  logic [3:0] holdoff;
  logic [2:0] credit_pending;
  logic credit_q;
  logic [2:0] credit_due;
  logic credit_next;

  always_comb begin
    credit_due = credit_pending + 3'(pop) + 3'(drop_credit);
    credit_next = holdoff == 4'd0 && credit_due != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= CREDIT_HOLDOFF;
      credit_pending <= 3'(RX_BUFFER_DEPTH);
      credit_q <= 1'b0;
    end else begin
      if (holdoff != 4'd0) begin
        holdoff <= holdoff - 1'b1;
      end
      credit_pending <= credit_due - 3'(credit_next);
      credit_q <= credit_next;
    end
  end

  assign rx_credit = credit_q;
  assign arr_valid = head_valid;
  assign arr_data = head_record;
  assign rx_atom = rx_atom_q;
  assign err_bad_header = bad_header_q;
  assign err_wrong_step = wrong_step_q;
  assign err_parity = bad_record_q;

endmodule
