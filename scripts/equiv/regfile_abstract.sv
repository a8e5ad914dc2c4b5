// abstraction for the equivalence run only: the read port's address and enable come back as data
module fakeregfile_128x64 (input logic rclk, input logic wclk, input logic ren_in, input logic [6:0] raddr_in,
  output logic [63:0] rdata_out, input logic wen_in, input logic [6:0] waddr_in, input logic [63:0] wdata_in,
  input logic [63:0] wmask_in);
  always_ff @(posedge rclk) rdata_out <= {48'b0, wen_in, waddr_in, ren_in, raddr_in};
endmodule
