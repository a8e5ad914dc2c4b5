// Slice partition: 256 atom slots, their scanner, arrival FIFO, cell counters and slot channel
module amu_slice
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic test_mode,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic sc_req_valid,
  input  logic [1:0] sc_req_op,
  input  logic [SLOT_BITS-1:0] sc_req_addr,
  input  logic [RECORD_BITS-1:0] sc_req_data,
  output logic sc_req_ready,
  output logic sc_rsp_valid,
  output logic [RECORD_BITS-1:0] sc_rsp_data,
  output logic [31:0] sc_rsp_mask,
  input  logic sc_rsp_ready,

  input  logic [2:0] phase,
  input  logic scan_go,
  input  logic count_go,
  input  logic scatter_go,
  input  logic settle_go,
  input  logic settle,
  input  logic [HALO_BITS-1:0] halo,

  input  logic arr_valid,
  input  logic [RECORD_BITS-1:0] arr_data,
  output logic arr_credit,

  output logic dep_valid,
  output logic [2:0] dep_port,
  output logic [5:0] dep_dest,
  output logic [RECORD_BITS-1:0] dep_data,
  input  logic dep_ready,

  output logic lrd_valid,
  output logic lrd_table,
  output logic [SLOT_BITS-1:0] lrd_addr,
  input  logic lrd_rsp_valid,
  input  logic [63:0] lrd_rsp_data,

  output logic chan_idle,
  output logic scan_done,
  output logic dep_empty,
  output logic fifo_empty,
  output logic no_free_slot,
  output logic count_ready,
  output logic arr_written,

  output logic cnt_valid,
  output logic [CELL_BITS-1:0] cnt_cell,
  output logic [COUNT_BITS-1:0] cnt_value,

  output logic lst_valid,
  output logic [SLOT_BITS-1:0] lst_slot,
  output logic [CELL_BITS-1:0] lst_cell,

  output logic err_write_parity,
  output logic err_write_refused,
  output logic err_range,
  output logic err_parity
);

  // local reset
  // rst_n comes from the top's synchronizer, up to 300 um away, and reaches every register
  // and clock-gate enable here. We register it once, so that its wire and buffer tree get a
  // whole cycle, and this partition leaves reset one cycle after the top.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched by the flow after synthesis.
  assign scan_out = '0;

  // sequencer inputs
  logic [2:0] phase_q;
  logic scan_go_q;
  logic settle_go_q;
  logic settle_q;
  logic [HALO_BITS-1:0] halo_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= PHASE_IDLE;
      scan_go_q <= 1'b0;
      settle_go_q <= 1'b0;
      settle_q <= 1'b0;
      halo_q <= '0;
    end else begin
      phase_q <= phase;
      scan_go_q <= scan_go;
      settle_go_q <= settle_go;
      settle_q <= settle;
      halo_q <= halo;
    end
  end

  // face thresholds
  // All three load from halo_q at the same edge, so that the minus-side and plus-side tests of
  // one atom never see two HALO values across a write. A HALO write reaches them two cycles
  // after the pin.
  logic [HALO_BITS-1:0] halo_low_q;
  logic [HALO_BITS-1:0] halo_high_q;
  logic halo_on_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      halo_low_q <= '0;
      halo_high_q <= '0;
      halo_on_q <= 1'b0;
    end else begin
      halo_low_q <= halo_q;
      halo_high_q <= HALO_BITS'((1 << BOX_BITS) - int'(halo_q));
      halo_on_q <= halo_q != '0;
    end
  end

  // allocator
  logic alloc_valid;
  logic alloc_found;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic [15:0] depart_group;
  logic [15:0] depart_bit;
  logic [15:0] depart_group_next_fire;
  logic [15:0] depart_group_next_hold;
  logic [SLOT_BITS-1:0] access_slot;
  logic claim;
  logic channel_free;
  logic [SLOT_BITS-1:0] scatter_slot;
  logic scatter_free;
  logic [SLOTS-1:0] free_map;
  logic [SLOT_BITS:0] free_count;

  slice_alloc alloc (
    .clk(clk),
    .rst_n(reset_n),
    .alloc_valid(alloc_valid),
    .alloc_found(alloc_found),
    .alloc_slot(alloc_slot),
    .depart_valid(dep_valid),
    .depart_ready(dep_ready),
    .depart_group(depart_group),
    .depart_bit(depart_bit),
    .depart_group_next_fire(depart_group_next_fire),
    .depart_group_next_hold(depart_group_next_hold),
    .channel_slot(access_slot),
    .channel_claim(claim),
    .channel_free(channel_free),
    .scatter_slot(scatter_slot),
    .scatter_free(scatter_free),
    .free_map(free_map),
    .free_count(free_count),
    .no_free_slot(no_free_slot)
  );

  // arrivals
  logic arrival_request;
  logic [SLOT_BITS-1:0] arrival_slot;
  logic [RECORD_BITS-1:0] arrival_data;
  logic [31:0] arrival_word;
  logic arrival_grant;
  logic arrivals_idle;

  slice_fifo fifo (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .phase_in(phase),
    .arr_valid(arr_valid),
    .arr_data(arr_data),
    .arr_credit(arr_credit),
    .halo(halo_low_q),
    .halo_high(halo_high_q),
    .halo_on(halo_on_q),
    .alloc_valid(alloc_valid),
    .alloc_found(alloc_found),
    .alloc_slot(alloc_slot),
    .free_count(free_count),
    .write_request(arrival_request),
    .write_slot(arrival_slot),
    .write_data(arrival_data),
    .write_word(arrival_word),
    .write_grant(arrival_grant),
    .arr_written(arr_written),
    .fifo_empty(fifo_empty),
    .idle(arrivals_idle)
  );

  // scanner
  logic scanning;
  logic scan_read;
  logic retry_read;
  logic [SLOT_BITS-1:0] read_slot;
  logic retry_grant;
  logic [RECORD_BITS-1:0] record_data;
  logic [31:0] mask_data;
  logic mask_write;
  logic [SLOT_BITS-1:0] mask_slot;
  logic [31:0] mask_word;
  logic settle_done;

  slice_scan scan (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .scan_go(scan_go_q),
    .scan_close(phase == PHASE_CLOSE),
    .settle_go(settle_go),
    .settle(settle),
    .halo(halo_low_q),
    .halo_high(halo_high_q),
    .halo_on(halo_on_q),
    .free_map(free_map),
    .arrivals_idle(arrivals_idle),
    .scanning(scanning),
    .scan_read(scan_read),
    .retry_read(retry_read),
    .read_slot(read_slot),
    .retry_grant(retry_grant),
    .read_data(record_data),
    .mask_write(mask_write),
    .mask_slot(mask_slot),
    .mask_word(mask_word),
    .dep_valid(dep_valid),
    .dep_port(dep_port),
    .dep_dest(dep_dest),
    .dep_data(dep_data),
    .dep_ready(dep_ready),
    .depart_group(depart_group),
    .depart_bit(depart_bit),
    .depart_group_next_fire(depart_group_next_fire),
    .depart_group_next_hold(depart_group_next_hold),
    .err_parity(err_parity),
    .err_range(err_range),
    .scan_done(scan_done),
    .dep_empty(dep_empty),
    .settle_done(settle_done)
  );

  // slot channel
  logic access_request;
  logic access_write;
  logic [RECORD_BITS-1:0] access_data;
  logic access_grant;

  slice_port port (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .phase_in(phase),
    .sc_req_valid(sc_req_valid),
    .sc_req_op(sc_req_op),
    .sc_req_addr(sc_req_addr),
    .sc_req_data(sc_req_data),
    .sc_req_ready(sc_req_ready),
    .sc_rsp_valid(sc_rsp_valid),
    .sc_rsp_data(sc_rsp_data),
    .sc_rsp_mask(sc_rsp_mask),
    .sc_rsp_ready(sc_rsp_ready),
    .lrd_valid(lrd_valid),
    .lrd_table(lrd_table),
    .lrd_addr(lrd_addr),
    .lrd_rsp_valid(lrd_rsp_valid),
    .lrd_rsp_data(lrd_rsp_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_slot(access_slot),
    .access_data(access_data),
    .access_grant(access_grant),
    .read_data(record_data),
    .read_mask(mask_data),
    .slot_free(channel_free),
    .claim(claim),
    .chan_idle(chan_idle),
    .err_write_parity(err_write_parity),
    .err_write_refused(err_write_refused)
  );

  // SRAMs
  logic scatter_read;
  logic [CELL_BITS-1:0] mask_cell;

  slice_memory memory (
    .clk(clk),
    .phase(phase_q),
    .scanning(scanning),
    .scan_read(scan_read),
    .retry_read(retry_read),
    .scan_slot(read_slot),
    .retry_grant(retry_grant),
    .arrival_request(arrival_request),
    .arrival_slot(arrival_slot),
    .arrival_data(arrival_data),
    .arrival_word(arrival_word),
    .arrival_grant(arrival_grant),
    .mask_write(mask_write),
    .mask_slot(mask_slot),
    .mask_word(mask_word),
    .access_request(access_request),
    .access_write(access_write),
    .access_slot(access_slot),
    .access_data(access_data),
    .access_grant(access_grant),
    .scatter_read(scatter_read),
    .scatter_slot(scatter_slot),
    .record_data(record_data),
    .mask_data(mask_data),
    .mask_cell(mask_cell)
  );

  // cell counters and streams
  logic add_valid;
  logic [CELL_BITS-1:0] add_cell;

  assign add_valid = mask_write | arrival_grant;
  assign add_cell = mask_write ? mask_word[CELL_BITS-1:0] : arrival_word[CELL_BITS-1:0];

  slice_cells cells (
    .clk(clk),
    .rst_n(reset_n),
    .clear(scan_go_q),
    .add_valid(add_valid),
    .add_cell(add_cell),
    .count_go(count_go),
    .cnt_valid(cnt_valid),
    .cnt_cell(cnt_cell),
    .cnt_value(cnt_value),
    .scatter_go(scatter_go),
    .scatter_read(scatter_read),
    .scatter_slot(scatter_slot),
    .scatter_free(scatter_free),
    .mask_cell(mask_cell),
    .lst_valid(lst_valid),
    .lst_slot(lst_slot),
    .lst_cell(lst_cell)
  );

  // count_ready
  // We wait at least four cycles after settle_go, so that an arrival sent by the steering in
  // the last drain cycle is already in the input register when the FIFO is checked.
  logic settling_q;
  logic settle_kind_q;
  logic [1:0] settle_wait_q;
  logic count_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settling_q <= 1'b0;
      settle_kind_q <= 1'b0;
      settle_wait_q <= '0;
      count_ready_q <= 1'b0;
    end else if (scan_go_q) begin
      settling_q <= 1'b0;
      count_ready_q <= 1'b0;
    end else if (settle_go_q) begin
      settling_q <= 1'b1;
      settle_kind_q <= settle_q;
      settle_wait_q <= '0;
      count_ready_q <= 1'b0;
    end else if (settling_q) begin
      if (settle_wait_q != 2'd3) begin
        settle_wait_q <= settle_wait_q + 2'd1;
      end else if (arrivals_idle && (!settle_kind_q || settle_done)) begin
        settling_q <= 1'b0;
        count_ready_q <= 1'b1;
      end
    end
  end

  assign count_ready = count_ready_q;

endmodule
