// Bit errors that the bench places in the 256x64 SRAM models
package sram_upset;

  // Each new request flips the bits of 'flip' in the word at 'address' of every 256x64 SRAM
  // whose word there equals 'match', at that SRAM's next clock edge.
  int unsigned requests = 0;
  logic [7:0] address = '0;
  logic [63:0] match = '0;
  logic [63:0] flip = '0;

endpackage
