// Simulation model of the ASAP7 fakeram_256x64 macro: synchronous single-port RAM
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [256];

  // The bench's bit errors are left out of synthesis, so the conversions of this model never
  // need the bench's package.
`ifndef SYNTHESIS
  int unsigned upsets_taken = 0;
`endif

  // A write cycle also reads the old word. Without ce_in the output goes unknown, as in the
  // macro, so a design must not rely on read data holding.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
`ifndef SYNTHESIS
    if (upsets_taken != sram_upset::requests) begin
      upsets_taken <= sram_upset::requests;
      if (mem[sram_upset::address] == sram_upset::match) begin
        mem[sram_upset::address] <= mem[sram_upset::address] ^ sram_upset::flip;
      end
    end
`endif
  end

endmodule
