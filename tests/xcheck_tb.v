// Four-state reset check of the top: no one-bit control output is unknown once reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam integer RESET_CYCLES = 40;
  localparam integer RUN_CYCLES = 600;
  localparam integer SETTLE_CYCLES = 4;
  localparam integer REPORT_LIMIT = 20;

  // clocks at their functional periods, not in phase
  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  always #0.5 clk_core = ~clk_core;
  initial begin
    #0.3;
    forever #2.5 clk_reg = ~clk_reg;
  end

  reg rst_core_n = 1'b0;
  reg rst_reg_n = 1'b0;

  // every input at its idle value
  wire [191:0] idle_record = 192'b0;
  wire [255:0] idle_flit = 256'b0;

  wire step_done;
  wire sc0_req_ready, sc1_req_ready, sc2_req_ready, sc3_req_ready;
  wire sc0_rsp_valid, sc1_rsp_valid, sc2_rsp_valid, sc3_rsp_valid;
  wire [191:0] sc0_rsp_data, sc1_rsp_data, sc2_rsp_data, sc3_rsp_data;
  wire [31:0] sc0_rsp_mask, sc1_rsp_mask, sc2_rsp_mask, sc3_rsp_mask;
  wire tx0_valid, tx1_valid, tx2_valid, tx3_valid, tx4_valid, tx5_valid;
  wire [255:0] tx0_data, tx1_data, tx2_data, tx3_data, tx4_data, tx5_data;
  wire rx0_credit, rx1_credit, rx2_credit, rx3_credit, rx4_credit, rx5_credit;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [44:0] scan_out;

  amu dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .step_start(1'b0),
    .step_done(step_done),
    .sc0_req_valid(1'b0), .sc0_req_ready(sc0_req_ready), .sc0_req_op(2'b0), .sc0_req_addr(8'b0),
    .sc0_req_data(idle_record), .sc0_rsp_valid(sc0_rsp_valid), .sc0_rsp_ready(1'b0),
    .sc0_rsp_data(sc0_rsp_data), .sc0_rsp_mask(sc0_rsp_mask),
    .sc1_req_valid(1'b0), .sc1_req_ready(sc1_req_ready), .sc1_req_op(2'b0), .sc1_req_addr(8'b0),
    .sc1_req_data(idle_record), .sc1_rsp_valid(sc1_rsp_valid), .sc1_rsp_ready(1'b0),
    .sc1_rsp_data(sc1_rsp_data), .sc1_rsp_mask(sc1_rsp_mask),
    .sc2_req_valid(1'b0), .sc2_req_ready(sc2_req_ready), .sc2_req_op(2'b0), .sc2_req_addr(8'b0),
    .sc2_req_data(idle_record), .sc2_rsp_valid(sc2_rsp_valid), .sc2_rsp_ready(1'b0),
    .sc2_rsp_data(sc2_rsp_data), .sc2_rsp_mask(sc2_rsp_mask),
    .sc3_req_valid(1'b0), .sc3_req_ready(sc3_req_ready), .sc3_req_op(2'b0), .sc3_req_addr(8'b0),
    .sc3_req_data(idle_record), .sc3_rsp_valid(sc3_rsp_valid), .sc3_rsp_ready(1'b0),
    .sc3_rsp_data(sc3_rsp_data), .sc3_rsp_mask(sc3_rsp_mask),
    .tx0_valid(tx0_valid), .tx0_data(tx0_data), .tx0_credit(1'b0),
    .tx1_valid(tx1_valid), .tx1_data(tx1_data), .tx1_credit(1'b0),
    .tx2_valid(tx2_valid), .tx2_data(tx2_data), .tx2_credit(1'b0),
    .tx3_valid(tx3_valid), .tx3_data(tx3_data), .tx3_credit(1'b0),
    .tx4_valid(tx4_valid), .tx4_data(tx4_data), .tx4_credit(1'b0),
    .tx5_valid(tx5_valid), .tx5_data(tx5_data), .tx5_credit(1'b0),
    .rx0_valid(1'b0), .rx0_data(idle_flit), .rx0_credit(rx0_credit),
    .rx1_valid(1'b0), .rx1_data(idle_flit), .rx1_credit(rx1_credit),
    .rx2_valid(1'b0), .rx2_data(idle_flit), .rx2_credit(rx2_credit),
    .rx3_valid(1'b0), .rx3_data(idle_flit), .rx3_credit(rx3_credit),
    .rx4_valid(1'b0), .rx4_data(idle_flit), .rx4_credit(rx4_credit),
    .rx5_valid(1'b0), .rx5_data(idle_flit), .rx5_credit(rx5_credit),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(45'b0),
    .scan_out(scan_out)
  );

  // one-bit control outputs
  localparam integer CONTROLS = 22;
  wire [CONTROLS-1:0] controls = {
    step_done, reg_ack,
    sc3_req_ready, sc2_req_ready, sc1_req_ready, sc0_req_ready,
    sc3_rsp_valid, sc2_rsp_valid, sc1_rsp_valid, sc0_rsp_valid,
    tx5_valid, tx4_valid, tx3_valid, tx2_valid, tx1_valid, tx0_valid,
    rx5_credit, rx4_credit, rx3_credit, rx2_credit, rx1_credit, rx0_credit
  };

  function [8*16-1:0] control_name;
    input integer index;
    begin
      case (index)
        21: control_name = "step_done";
        20: control_name = "reg_ack";
        19: control_name = "sc3_req_ready";
        18: control_name = "sc2_req_ready";
        17: control_name = "sc1_req_ready";
        16: control_name = "sc0_req_ready";
        15: control_name = "sc3_rsp_valid";
        14: control_name = "sc2_rsp_valid";
        13: control_name = "sc1_rsp_valid";
        12: control_name = "sc0_rsp_valid";
        11: control_name = "tx5_valid";
        10: control_name = "tx4_valid";
        9: control_name = "tx3_valid";
        8: control_name = "tx2_valid";
        7: control_name = "tx1_valid";
        6: control_name = "tx0_valid";
        5: control_name = "rx5_credit";
        4: control_name = "rx4_credit";
        3: control_name = "rx3_credit";
        2: control_name = "rx2_credit";
        1: control_name = "rx1_credit";
        0: control_name = "rx0_credit";
        default: control_name = "?";
      endcase
    end
  endfunction

  integer cycle = 0;
  integer checked = 0;
  integer unknown = 0;
  integer bit_index;
  reg [CONTROLS-1:0] seen_unknown = {CONTROLS{1'b0}};
  reg checking = 1'b0;

  // sampled in the middle of every core cycle
  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (checking) begin
      checked = checked + 1;
      for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
        if (controls[bit_index] === 1'bx || controls[bit_index] === 1'bz) begin
          unknown = unknown + 1;
          if (unknown <= REPORT_LIMIT) begin
            $display("unknown: %0s = %b in core cycle %0d (%0s)", control_name(bit_index),
                     controls[bit_index], cycle, rst_core_n ? "after reset" : "in reset");
          end
          seen_unknown[bit_index] = 1'b1;
        end
      end
    end
  end

  // Both resets are asserted from time zero. The check starts a few cycles in, once the
  // asserted resets have forced the outputs, and runs through the release and beyond.
  initial begin
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge clk_core);
    #0.13 rst_reg_n = 1'b1;
    #0.21 rst_core_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_core);
    $display("checked %0d control outputs in %0d core cycles, %0d unknown samples",
             CONTROLS, checked, unknown);
    for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
      if (seen_unknown[bit_index]) begin
        $display("unknown after reset: %0s", control_name(bit_index));
      end
    end
    if (unknown == 0 && checked > RUN_CYCLES) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
