// Exchange partition: departure queues and the six torus ports
//
// Departures from the four slices are packed into flits and queued per torus
// direction in xchg_depart, and one xchg_tx per port sends them against router
// credits. One xchg_rx per port checks arriving flits, hands good atoms to the
// steering and collects the end markers into marker_set.
module amu_exchange
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // scan_en and scan_in are used once the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [EXCHANGE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [EXCHANGE_CHAINS-1:0] scan_out,
  input  logic test_mode,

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

  input  logic dep0_valid,
  input  logic [2:0] dep0_port,
  input  logic [5:0] dep0_dest,
  input  logic [RECORD_BITS-1:0] dep0_data,
  output logic dep0_ready,

  input  logic dep1_valid,
  input  logic [2:0] dep1_port,
  input  logic [5:0] dep1_dest,
  input  logic [RECORD_BITS-1:0] dep1_data,
  output logic dep1_ready,

  input  logic dep2_valid,
  input  logic [2:0] dep2_port,
  input  logic [5:0] dep2_dest,
  input  logic [RECORD_BITS-1:0] dep2_data,
  output logic dep2_ready,

  input  logic dep3_valid,
  input  logic [2:0] dep3_port,
  input  logic [5:0] dep3_dest,
  input  logic [RECORD_BITS-1:0] dep3_data,
  output logic dep3_ready,

  output logic arr0_valid,
  output logic [RECORD_BITS-1:0] arr0_data,
  input  logic arr0_ready,

  output logic arr1_valid,
  output logic [RECORD_BITS-1:0] arr1_data,
  input  logic arr1_ready,

  output logic arr2_valid,
  output logic [RECORD_BITS-1:0] arr2_data,
  input  logic arr2_ready,

  output logic arr3_valid,
  output logic [RECORD_BITS-1:0] arr3_data,
  input  logic arr3_ready,

  output logic arr4_valid,
  output logic [RECORD_BITS-1:0] arr4_data,
  input  logic arr4_ready,

  output logic arr5_valid,
  output logic [RECORD_BITS-1:0] arr5_data,
  input  logic arr5_ready,

  input  logic [2:0] node_x,
  input  logic [2:0] node_y,
  input  logic [2:0] node_z,
  input  logic [15:0] step,
  input  logic send_markers,
  output logic markers_sent,
  output logic [NEIGHBORS-1:0] marker_set,
  output logic [PORTS-1:0] rx_atom,
  output logic [PORTS-1:0] tx_atom,
  output logic [PORTS-1:0] err_bad_header,
  output logic [PORTS-1:0] err_wrong_step,
  output logic [PORTS-1:0] err_parity,
  output logic [5*PORTS-1:0] tx_credits
);

  // local reset
  // rst_n comes from the top's synchronizer, up to 300 um away, and reaches every register
  // and clock-gate enable here. We register it once, so that its wire and buffer tree get a
  // whole cycle, and this partition leaves reset one cycle after the top.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // node coordinates
  // They come from the top's register block and reach the header parity of all six queues,
  // which span the partition's height. Registered here, that parity gets a whole cycle, and a
  // write of NODE reaches the flits one cycle later.
  logic [2:0] node_x_q;
  logic [2:0] node_y_q;
  logic [2:0] node_z_q;

  always_ff @(posedge clk) begin
    node_x_q <= node_x;
    node_y_q <= node_y;
    node_z_q <= node_z;
  end

  // departures
  logic [PORTS-1:0] queue_read;
  logic [PORTS-1:0] write_valid;
  logic [PORTS-1:0][FLIT_BITS-1:0] write_flit;

  xchg_depart depart (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .dep_valid({dep3_valid, dep2_valid, dep1_valid, dep0_valid}),
    .dep_port({dep3_port, dep2_port, dep1_port, dep0_port}),
    .dep_dest({dep3_dest, dep2_dest, dep1_dest, dep0_dest}),
    .dep_data({dep3_data, dep2_data, dep1_data, dep0_data}),
    .dep_ready({dep3_ready, dep2_ready, dep1_ready, dep0_ready}),
    .node_x(node_x_q),
    .node_y(node_y_q),
    .node_z(node_z_q),
    .step(step),
    .send_markers(send_markers),
    .markers_sent(markers_sent),
    .queue_read(queue_read),
    .write_valid(write_valid),
    .write_flit(write_flit)
  );

  // transmit ports
  xchg_tx tx0 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .write_valid(write_valid[0]),
    .write_flit(write_flit[0]),
    .queue_read(queue_read[0]),
    .tx_valid(tx0_valid),
    .tx_data(tx0_data),
    .tx_credit(tx0_credit),
    .tx_atom(tx_atom[0]),
    .tx_credits(tx_credits[5*0+:5])
  );

  xchg_tx tx1 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .write_valid(write_valid[1]),
    .write_flit(write_flit[1]),
    .queue_read(queue_read[1]),
    .tx_valid(tx1_valid),
    .tx_data(tx1_data),
    .tx_credit(tx1_credit),
    .tx_atom(tx_atom[1]),
    .tx_credits(tx_credits[5*1+:5])
  );

  xchg_tx tx2 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .write_valid(write_valid[2]),
    .write_flit(write_flit[2]),
    .queue_read(queue_read[2]),
    .tx_valid(tx2_valid),
    .tx_data(tx2_data),
    .tx_credit(tx2_credit),
    .tx_atom(tx_atom[2]),
    .tx_credits(tx_credits[5*2+:5])
  );

  xchg_tx tx3 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .write_valid(write_valid[3]),
    .write_flit(write_flit[3]),
    .queue_read(queue_read[3]),
    .tx_valid(tx3_valid),
    .tx_data(tx3_data),
    .tx_credit(tx3_credit),
    .tx_atom(tx_atom[3]),
    .tx_credits(tx_credits[5*3+:5])
  );

  xchg_tx tx4 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .write_valid(write_valid[4]),
    .write_flit(write_flit[4]),
    .queue_read(queue_read[4]),
    .tx_valid(tx4_valid),
    .tx_data(tx4_data),
    .tx_credit(tx4_credit),
    .tx_atom(tx_atom[4]),
    .tx_credits(tx_credits[5*4+:5])
  );

  xchg_tx tx5 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .write_valid(write_valid[5]),
    .write_flit(write_flit[5]),
    .queue_read(queue_read[5]),
    .tx_valid(tx5_valid),
    .tx_data(tx5_data),
    .tx_credit(tx5_credit),
    .tx_atom(tx_atom[5]),
    .tx_credits(tx_credits[5*5+:5])
  );


  // receive ports
  logic [PORTS-1:0] marker_accept;
  logic [PORTS-1:0][4:0] marker_source;

  xchg_rx rx0 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .step(step),
    .rx_valid(rx0_valid),
    .rx_data(rx0_data),
    .rx_credit(rx0_credit),
    .arr_valid(arr0_valid),
    .arr_data(arr0_data),
    .arr_ready(arr0_ready),
    .marker_accept(marker_accept[0]),
    .marker_source(marker_source[0]),
    .rx_atom(rx_atom[0]),
    .err_bad_header(err_bad_header[0]),
    .err_wrong_step(err_wrong_step[0]),
    .err_parity(err_parity[0])
  );

  xchg_rx rx1 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .step(step),
    .rx_valid(rx1_valid),
    .rx_data(rx1_data),
    .rx_credit(rx1_credit),
    .arr_valid(arr1_valid),
    .arr_data(arr1_data),
    .arr_ready(arr1_ready),
    .marker_accept(marker_accept[1]),
    .marker_source(marker_source[1]),
    .rx_atom(rx_atom[1]),
    .err_bad_header(err_bad_header[1]),
    .err_wrong_step(err_wrong_step[1]),
    .err_parity(err_parity[1])
  );

  xchg_rx rx2 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .step(step),
    .rx_valid(rx2_valid),
    .rx_data(rx2_data),
    .rx_credit(rx2_credit),
    .arr_valid(arr2_valid),
    .arr_data(arr2_data),
    .arr_ready(arr2_ready),
    .marker_accept(marker_accept[2]),
    .marker_source(marker_source[2]),
    .rx_atom(rx_atom[2]),
    .err_bad_header(err_bad_header[2]),
    .err_wrong_step(err_wrong_step[2]),
    .err_parity(err_parity[2])
  );

  xchg_rx rx3 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .step(step),
    .rx_valid(rx3_valid),
    .rx_data(rx3_data),
    .rx_credit(rx3_credit),
    .arr_valid(arr3_valid),
    .arr_data(arr3_data),
    .arr_ready(arr3_ready),
    .marker_accept(marker_accept[3]),
    .marker_source(marker_source[3]),
    .rx_atom(rx_atom[3]),
    .err_bad_header(err_bad_header[3]),
    .err_wrong_step(err_wrong_step[3]),
    .err_parity(err_parity[3])
  );

  xchg_rx rx4 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .step(step),
    .rx_valid(rx4_valid),
    .rx_data(rx4_data),
    .rx_credit(rx4_credit),
    .arr_valid(arr4_valid),
    .arr_data(arr4_data),
    .arr_ready(arr4_ready),
    .marker_accept(marker_accept[4]),
    .marker_source(marker_source[4]),
    .rx_atom(rx_atom[4]),
    .err_bad_header(err_bad_header[4]),
    .err_wrong_step(err_wrong_step[4]),
    .err_parity(err_parity[4])
  );

  xchg_rx rx5 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .step(step),
    .rx_valid(rx5_valid),
    .rx_data(rx5_data),
    .rx_credit(rx5_credit),
    .arr_valid(arr5_valid),
    .arr_data(arr5_data),
    .arr_ready(arr5_ready),
    .marker_accept(marker_accept[5]),
    .marker_source(marker_source[5]),
    .rx_atom(rx_atom[5]),
    .err_bad_header(err_bad_header[5]),
    .err_wrong_step(err_wrong_step[5]),
    .err_parity(err_parity[5])
  );

  // marker pulses
  logic [NEIGHBORS-1:0] marker_hits;
  logic [NEIGHBORS-1:0] marker_set_q;

  always_comb begin
    marker_hits = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (marker_accept[port]) begin
        marker_hits[marker_source[port]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_set_q <= '0;
    end else begin
      marker_set_q <= marker_hits;
    end
  end

  assign marker_set = marker_set_q;

endmodule
