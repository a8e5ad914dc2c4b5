// Lamballe-AMU top: four slices, the exchange, steering, cell lists, sequencer and registers.
// Slot channels and torus ports pass through as wires. Every transfer output is held low from the
// assertion of its reset pin until that domain's synchronized reset releases, so nothing is offered
// or accepted while the logic behind it is reset.
module amu
  import amu_pkg::*;
(
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,

  input  logic step_start,
  output logic step_done,

  input  logic sc0_req_valid,
  output logic sc0_req_ready,
  input  logic [1:0] sc0_req_op,
  input  logic [7:0] sc0_req_addr,
  input  logic [RECORD_BITS-1:0] sc0_req_data,
  output logic sc0_rsp_valid,
  input  logic sc0_rsp_ready,
  output logic [RECORD_BITS-1:0] sc0_rsp_data,
  output logic [31:0] sc0_rsp_mask,

  input  logic sc1_req_valid,
  output logic sc1_req_ready,
  input  logic [1:0] sc1_req_op,
  input  logic [7:0] sc1_req_addr,
  input  logic [RECORD_BITS-1:0] sc1_req_data,
  output logic sc1_rsp_valid,
  input  logic sc1_rsp_ready,
  output logic [RECORD_BITS-1:0] sc1_rsp_data,
  output logic [31:0] sc1_rsp_mask,

  input  logic sc2_req_valid,
  output logic sc2_req_ready,
  input  logic [1:0] sc2_req_op,
  input  logic [7:0] sc2_req_addr,
  input  logic [RECORD_BITS-1:0] sc2_req_data,
  output logic sc2_rsp_valid,
  input  logic sc2_rsp_ready,
  output logic [RECORD_BITS-1:0] sc2_rsp_data,
  output logic [31:0] sc2_rsp_mask,

  input  logic sc3_req_valid,
  output logic sc3_req_ready,
  input  logic [1:0] sc3_req_op,
  input  logic [7:0] sc3_req_addr,
  input  logic [RECORD_BITS-1:0] sc3_req_data,
  output logic sc3_rsp_valid,
  input  logic sc3_rsp_ready,
  output logic [RECORD_BITS-1:0] sc3_rsp_data,
  output logic [31:0] sc3_rsp_mask,

  output logic tx0_valid,
  output logic [FLIT_BITS-1:0] tx0_data,
  input  logic tx0_credit,

  output logic tx1_valid,
  output logic [FLIT_BITS-1:0] tx1_data,
  input  logic tx1_credit,

  output logic tx2_valid,
  output logic [FLIT_BITS-1:0] tx2_data,
  input  logic tx2_credit,

  output logic tx3_valid,
  output logic [FLIT_BITS-1:0] tx3_data,
  input  logic tx3_credit,

  output logic tx4_valid,
  output logic [FLIT_BITS-1:0] tx4_data,
  input  logic tx4_credit,

  output logic tx5_valid,
  output logic [FLIT_BITS-1:0] tx5_data,
  input  logic tx5_credit,

  input  logic rx0_valid,
  input  logic [FLIT_BITS-1:0] rx0_data,
  output logic rx0_credit,

  input  logic rx1_valid,
  input  logic [FLIT_BITS-1:0] rx1_data,
  output logic rx1_credit,

  input  logic rx2_valid,
  input  logic [FLIT_BITS-1:0] rx2_data,
  output logic rx2_credit,

  input  logic rx3_valid,
  input  logic [FLIT_BITS-1:0] rx3_data,
  output logic rx3_credit,

  input  logic rx4_valid,
  input  logic [FLIT_BITS-1:0] rx4_data,
  output logic rx4_credit,

  input  logic rx5_valid,
  input  logic [FLIT_BITS-1:0] rx5_data,
  output logic rx5_credit,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic rst_n;
  logic rst_reg_sync_n;

  reset_sync core_reset (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(rst_n)
  );

  reset_sync reg_reset (
    .clk(clk_reg),
    .rst_async_n(rst_reg_n),
    .rst_sync_n(rst_reg_sync_n)
  );

  // The pin forces the outputs low at once and the synchronized reset keeps them low until it
  // releases. After a pulse that meets no clock edge, the partitions reset their output registers
  // at the second edge after the release, the same edge that releases the synchronized reset.
  logic core_outputs_on;
  logic reg_outputs_on;

  assign core_outputs_on = rst_core_n && rst_n;
  assign reg_outputs_on = rst_reg_n && rst_reg_sync_n;

  // The torus outputs' gates stand on the east edge, round the exchange from the core's
  // synchronizer in the top column, so they take a synchronizer of their own beside them. Both
  // release at the same edge, or one edge apart where the release meets an edge.
  logic torus_rst_n;
  logic torus_outputs_on;

  reset_sync torus_reset (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(torus_rst_n)
  );

  assign torus_outputs_on = rst_core_n && torus_rst_n;

  // slot channel pins
  logic [SLICES-1:0] sc_req_valid;
  logic [SLICES-1:0] sc_req_ready;
  logic [SLICES-1:0][1:0] sc_req_op;
  logic [SLICES-1:0][7:0] sc_req_addr;
  logic [SLICES-1:0][RECORD_BITS-1:0] sc_req_data;
  logic [SLICES-1:0] sc_rsp_valid;
  logic [SLICES-1:0] sc_rsp_ready;
  logic [SLICES-1:0][RECORD_BITS-1:0] sc_rsp_data;
  logic [SLICES-1:0][31:0] sc_rsp_mask;

  assign sc_req_valid[0] = sc0_req_valid;
  assign sc_req_op[0] = sc0_req_op;
  assign sc_req_addr[0] = sc0_req_addr;
  assign sc_req_data[0] = sc0_req_data;
  assign sc_rsp_ready[0] = sc0_rsp_ready;
  assign sc0_req_ready = sc_req_ready[0] && core_outputs_on;
  assign sc0_rsp_valid = sc_rsp_valid[0] && core_outputs_on;
  assign sc0_rsp_data = sc_rsp_data[0];
  assign sc0_rsp_mask = sc_rsp_mask[0];

  assign sc_req_valid[1] = sc1_req_valid;
  assign sc_req_op[1] = sc1_req_op;
  assign sc_req_addr[1] = sc1_req_addr;
  assign sc_req_data[1] = sc1_req_data;
  assign sc_rsp_ready[1] = sc1_rsp_ready;
  assign sc1_req_ready = sc_req_ready[1] && core_outputs_on;
  assign sc1_rsp_valid = sc_rsp_valid[1] && core_outputs_on;
  assign sc1_rsp_data = sc_rsp_data[1];
  assign sc1_rsp_mask = sc_rsp_mask[1];

  assign sc_req_valid[2] = sc2_req_valid;
  assign sc_req_op[2] = sc2_req_op;
  assign sc_req_addr[2] = sc2_req_addr;
  assign sc_req_data[2] = sc2_req_data;
  assign sc_rsp_ready[2] = sc2_rsp_ready;
  assign sc2_req_ready = sc_req_ready[2] && core_outputs_on;
  assign sc2_rsp_valid = sc_rsp_valid[2] && core_outputs_on;
  assign sc2_rsp_data = sc_rsp_data[2];
  assign sc2_rsp_mask = sc_rsp_mask[2];

  assign sc_req_valid[3] = sc3_req_valid;
  assign sc_req_op[3] = sc3_req_op;
  assign sc_req_addr[3] = sc3_req_addr;
  assign sc_req_data[3] = sc3_req_data;
  assign sc_rsp_ready[3] = sc3_rsp_ready;
  assign sc3_req_ready = sc_req_ready[3] && core_outputs_on;
  assign sc3_rsp_valid = sc_rsp_valid[3] && core_outputs_on;
  assign sc3_rsp_data = sc_rsp_data[3];
  assign sc3_rsp_mask = sc_rsp_mask[3];

  // sequencer and register outputs
  logic [2:0] phase;
  logic scan_go;
  logic count_go;
  logic [SLICES-1:0] scatter_go;
  logic settle_go;
  logic settle;
  logic send_markers;
  logic step_done_q;
  logic step_advance;
  logic drain_timeout;
  logic drain_forced;
  logic [NEIGHBORS-1:0] marker_mask;
  logic [10:0] atoms_accepted;
  logic [10:0] atoms_settled;
  logic start_request;
  logic force_end;
  logic [23:0] timeout;
  logic [2:0] node_x;
  logic [2:0] node_y;
  logic [2:0] node_z;
  logic [HALO_BITS-1:0] halo;
  logic [15:0] step;

  // slice signals
  logic [SLICES-1:0] arr_valid;
  logic [SLICES-1:0][RECORD_BITS-1:0] arr_data;
  logic [SLICES-1:0] arr_credit;
  logic [SLICES-1:0] dep_valid;
  logic [SLICES-1:0][2:0] dep_port;
  logic [SLICES-1:0][5:0] dep_dest;
  logic [SLICES-1:0][RECORD_BITS-1:0] dep_data;
  logic [SLICES-1:0] dep_ready;
  logic [SLICES-1:0] lrd_valid;
  logic [SLICES-1:0] lrd_table;
  logic [SLICES-1:0][7:0] lrd_addr;
  logic [SLICES-1:0] lrd_rsp_valid;
  logic [63:0] lrd_rsp_data;
  logic [SLICES-1:0] chan_idle;
  logic [SLICES-1:0] scan_done;
  logic [SLICES-1:0] dep_empty;
  logic [SLICES-1:0] fifo_empty;
  logic [SLICES-1:0] no_free_slot;
  logic [SLICES-1:0] count_ready;
  logic [SLICES-1:0] arr_written;
  logic [SLICES-1:0] cnt_valid;
  logic [SLICES-1:0][CELL_BITS-1:0] cnt_cell;
  logic [SLICES-1:0][COUNT_BITS-1:0] cnt_value;
  logic [SLICES-1:0] lst_valid;
  logic [SLICES-1:0][SLOT_BITS-1:0] lst_slot;
  logic [SLICES-1:0][CELL_BITS-1:0] lst_cell;
  logic [SLICES-1:0] err_write_parity;
  logic [SLICES-1:0] err_write_refused;
  logic [SLICES-1:0] err_range;
  logic [SLICES-1:0] err_scan_parity;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    amu_slice slice (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[SLICE_CHAINS * k +: SLICE_CHAINS]),
      .scan_out(scan_out[SLICE_CHAINS * k +: SLICE_CHAINS]),
      .sc_req_valid(sc_req_valid[k]),
      .sc_req_op(sc_req_op[k]),
      .sc_req_addr(sc_req_addr[k]),
      .sc_req_data(sc_req_data[k]),
      .sc_req_ready(sc_req_ready[k]),
      .sc_rsp_valid(sc_rsp_valid[k]),
      .sc_rsp_data(sc_rsp_data[k]),
      .sc_rsp_mask(sc_rsp_mask[k]),
      .sc_rsp_ready(sc_rsp_ready[k]),
      .phase(phase),
      .scan_go(scan_go),
      .count_go(count_go),
      .scatter_go(scatter_go[k]),
      .settle_go(settle_go),
      .settle(settle),
      .halo(halo),
      .arr_valid(arr_valid[k]),
      .arr_data(arr_data[k]),
      .arr_credit(arr_credit[k]),
      .dep_valid(dep_valid[k]),
      .dep_port(dep_port[k]),
      .dep_dest(dep_dest[k]),
      .dep_data(dep_data[k]),
      .dep_ready(dep_ready[k]),
      .lrd_valid(lrd_valid[k]),
      .lrd_table(lrd_table[k]),
      .lrd_addr(lrd_addr[k]),
      .lrd_rsp_valid(lrd_rsp_valid[k]),
      .lrd_rsp_data(lrd_rsp_data),
      .chan_idle(chan_idle[k]),
      .scan_done(scan_done[k]),
      .dep_empty(dep_empty[k]),
      .fifo_empty(fifo_empty[k]),
      .no_free_slot(no_free_slot[k]),
      .count_ready(count_ready[k]),
      .arr_written(arr_written[k]),
      .cnt_valid(cnt_valid[k]),
      .cnt_cell(cnt_cell[k]),
      .cnt_value(cnt_value[k]),
      .lst_valid(lst_valid[k]),
      .lst_slot(lst_slot[k]),
      .lst_cell(lst_cell[k]),
      .err_write_parity(err_write_parity[k]),
      .err_write_refused(err_write_refused[k]),
      .err_range(err_range[k]),
      .err_parity(err_scan_parity[k])
    );
  end

  // exchange
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] rx_credit;
  logic [PORTS-1:0] arr_in_valid;
  logic [PORTS-1:0][RECORD_BITS-1:0] arr_in_data;
  logic [PORTS-1:0] arr_in_ready;
  logic markers_sent;
  logic [NEIGHBORS-1:0] marker_set;
  logic [PORTS-1:0] rx_atom;
  logic [PORTS-1:0] tx_atom;
  logic [PORTS-1:0] err_bad_header;
  logic [PORTS-1:0] err_wrong_step;
  logic [PORTS-1:0] err_rx_parity;
  logic [5*PORTS-1:0] tx_credits;

  amu_exchange exchange (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICES * SLICE_CHAINS +: EXCHANGE_CHAINS]),
    .scan_out(scan_out[SLICES * SLICE_CHAINS +: EXCHANGE_CHAINS]),
    .tx0_valid(tx_valid[0]),
    .tx0_data(tx0_data),
    .tx0_credit(tx0_credit),
    .tx1_valid(tx_valid[1]),
    .tx1_data(tx1_data),
    .tx1_credit(tx1_credit),
    .tx2_valid(tx_valid[2]),
    .tx2_data(tx2_data),
    .tx2_credit(tx2_credit),
    .tx3_valid(tx_valid[3]),
    .tx3_data(tx3_data),
    .tx3_credit(tx3_credit),
    .tx4_valid(tx_valid[4]),
    .tx4_data(tx4_data),
    .tx4_credit(tx4_credit),
    .tx5_valid(tx_valid[5]),
    .tx5_data(tx5_data),
    .tx5_credit(tx5_credit),
    .rx0_valid(rx0_valid),
    .rx0_data(rx0_data),
    .rx0_credit(rx_credit[0]),
    .rx1_valid(rx1_valid),
    .rx1_data(rx1_data),
    .rx1_credit(rx_credit[1]),
    .rx2_valid(rx2_valid),
    .rx2_data(rx2_data),
    .rx2_credit(rx_credit[2]),
    .rx3_valid(rx3_valid),
    .rx3_data(rx3_data),
    .rx3_credit(rx_credit[3]),
    .rx4_valid(rx4_valid),
    .rx4_data(rx4_data),
    .rx4_credit(rx_credit[4]),
    .rx5_valid(rx5_valid),
    .rx5_data(rx5_data),
    .rx5_credit(rx_credit[5]),
    .dep0_valid(dep_valid[0]),
    .dep0_port(dep_port[0]),
    .dep0_dest(dep_dest[0]),
    .dep0_data(dep_data[0]),
    .dep0_ready(dep_ready[0]),
    .dep1_valid(dep_valid[1]),
    .dep1_port(dep_port[1]),
    .dep1_dest(dep_dest[1]),
    .dep1_data(dep_data[1]),
    .dep1_ready(dep_ready[1]),
    .dep2_valid(dep_valid[2]),
    .dep2_port(dep_port[2]),
    .dep2_dest(dep_dest[2]),
    .dep2_data(dep_data[2]),
    .dep2_ready(dep_ready[2]),
    .dep3_valid(dep_valid[3]),
    .dep3_port(dep_port[3]),
    .dep3_dest(dep_dest[3]),
    .dep3_data(dep_data[3]),
    .dep3_ready(dep_ready[3]),
    .arr0_valid(arr_in_valid[0]),
    .arr0_data(arr_in_data[0]),
    .arr0_ready(arr_in_ready[0]),
    .arr1_valid(arr_in_valid[1]),
    .arr1_data(arr_in_data[1]),
    .arr1_ready(arr_in_ready[1]),
    .arr2_valid(arr_in_valid[2]),
    .arr2_data(arr_in_data[2]),
    .arr2_ready(arr_in_ready[2]),
    .arr3_valid(arr_in_valid[3]),
    .arr3_data(arr_in_data[3]),
    .arr3_ready(arr_in_ready[3]),
    .arr4_valid(arr_in_valid[4]),
    .arr4_data(arr_in_data[4]),
    .arr4_ready(arr_in_ready[4]),
    .arr5_valid(arr_in_valid[5]),
    .arr5_data(arr_in_data[5]),
    .arr5_ready(arr_in_ready[5]),
    .node_x(node_x),
    .node_y(node_y),
    .node_z(node_z),
    .step(step),
    .send_markers(send_markers),
    .markers_sent(markers_sent),
    .marker_set(marker_set),
    .rx_atom(rx_atom),
    .tx_atom(tx_atom),
    .err_bad_header(err_bad_header),
    .err_wrong_step(err_wrong_step),
    .err_parity(err_rx_parity),
    .tx_credits(tx_credits)
  );

  assign tx0_valid = tx_valid[0] && torus_outputs_on;
  assign rx0_credit = rx_credit[0] && torus_outputs_on;
  assign tx1_valid = tx_valid[1] && torus_outputs_on;
  assign rx1_credit = rx_credit[1] && torus_outputs_on;
  assign tx2_valid = tx_valid[2] && torus_outputs_on;
  assign rx2_credit = rx_credit[2] && torus_outputs_on;
  assign tx3_valid = tx_valid[3] && torus_outputs_on;
  assign rx3_credit = rx_credit[3] && torus_outputs_on;
  assign tx4_valid = tx_valid[4] && torus_outputs_on;
  assign rx4_credit = rx_credit[4] && torus_outputs_on;
  assign tx5_valid = tx_valid[5] && torus_outputs_on;
  assign rx5_credit = rx_credit[5] && torus_outputs_on;

  // top register chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] top_scan_in;
  assign top_scan_in = scan_in[SCAN_CHAINS-1 -: TOP_CHAINS];
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // steering
  logic [2:0] drop_count;

  amu_steer steer (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .phase(phase),
    .arr_in_valid(arr_in_valid),
    .arr_in_data(arr_in_data),
    .arr_in_ready(arr_in_ready),
    .arr_out_valid(arr_valid),
    .arr_out_data(arr_data),
    .arr_credit(arr_credit),
    .dep_empty(dep_empty),
    .no_free_slot(no_free_slot),
    .drop_count(drop_count)
  );

  // cell lists
  logic counts_done;
  logic [SLICES-1:0] scatter_complete;
  logic table_read;
  logic [CELL_BITS-1:0] table_read_cell;
  logic table_read_done;

  // The counter streams run in lock-step, so slice 0 gives the valid and the cell for all four.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:1] cnt_valid_unused;
  logic [SLICES-1:1][CELL_BITS-1:0] cnt_cell_unused;
  assign cnt_valid_unused = cnt_valid[SLICES-1:1];
  assign cnt_cell_unused = cnt_cell[SLICES-1:1];
  /* verilator lint_on UNUSEDSIGNAL */

  amu_celllist celllist (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .phase(phase),
    .count_go(count_go),
    .cnt_valid(cnt_valid[0]),
    .cnt_cell(cnt_cell[0]),
    .cnt_value(cnt_value),
    .counts_done(counts_done),
    .lst_valid(lst_valid),
    .lst_slot(lst_slot),
    .lst_cell(lst_cell),
    .scatter_complete(scatter_complete),
    .lrd_valid(lrd_valid),
    .lrd_table(lrd_table),
    .lrd_addr(lrd_addr),
    .lrd_rsp_valid(lrd_rsp_valid),
    .lrd_rsp_data(lrd_rsp_data),
    .table_read(table_read),
    .table_read_cell(table_read_cell),
    .table_read_done(table_read_done)
  );

  // sequencer
  amu_seq seq (
    .clk(clk_core),
    .rst_n(rst_n),
    .step_start(step_start),
    .start_request(start_request),
    .force_end(force_end),
    .timeout(timeout),
    .chan_idle(chan_idle),
    .scan_done(scan_done),
    .dep_empty(dep_empty),
    .fifo_empty(fifo_empty),
    .count_ready(count_ready),
    .arr_written(arr_written),
    .markers_sent(markers_sent),
    .marker_set(marker_set),
    .rx_atom(rx_atom),
    .drop_count(drop_count),
    .counts_done(counts_done),
    .scatter_complete(scatter_complete),
    .phase(phase),
    .scan_go(scan_go),
    .count_go(count_go),
    .scatter_go(scatter_go),
    .settle_go(settle_go),
    .settle(settle),
    .send_markers(send_markers),
    .step_done(step_done_q),
    .step_advance(step_advance),
    .drain_timeout(drain_timeout),
    .drain_forced(drain_forced),
    .marker_mask(marker_mask),
    .atoms_accepted(atoms_accepted),
    .atoms_settled(atoms_settled)
  );

  assign step_done = step_done_q && core_outputs_on;

  // register port
  logic access_valid;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;
  logic reg_ack_q;

  amu_regport regport (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_sync_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack_q),
    .reg_rdata(reg_rdata),
    .rst_core_pin_n(rst_core_n),
    .clk_core(clk_core),
    .rst_core_n(rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  assign reg_ack = reg_ack_q && reg_outputs_on;

  amu_csr csr (
    .clk(clk_core),
    .rst_n(rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .phase(phase),
    .step_done(step_done_q),
    .step_advance(step_advance),
    .drain_timeout(drain_timeout),
    .drain_forced(drain_forced),
    .marker_mask(marker_mask),
    .atoms_accepted(atoms_accepted),
    .atoms_settled(atoms_settled),
    .start_request(start_request),
    .force_end(force_end),
    .timeout(timeout),
    .drop_count(drop_count),
    .err_bad_header(err_bad_header),
    .err_wrong_step(err_wrong_step),
    .err_rx_parity(err_rx_parity),
    .tx_atom(tx_atom),
    .tx_credits(tx_credits),
    .err_write_parity(err_write_parity),
    .err_write_refused(err_write_refused),
    .err_range(err_range),
    .err_scan_parity(err_scan_parity),
    .node_x(node_x),
    .node_y(node_y),
    .node_z(node_z),
    .halo(halo),
    .step(step),
    .table_read(table_read),
    .table_read_cell(table_read_cell),
    .table_read_done(table_read_done),
    .table_read_data(lrd_rsp_data)
  );

endmodule
