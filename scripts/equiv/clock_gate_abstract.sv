// abstraction for the equivalence run only: both sides get the same gate
module clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
  assign gated_clk = clk;
endmodule
