// Record and mask SRAMs of a slice and the choice of their owner in each cycle
//
// The scanner owns the record SRAMs during the scan. Afterwards arrival writes come first,
// then pending retries and settle reads, then the slot channel. The mask SRAM takes the
// {mask, cell} of staying atoms and of arrivals, the scatter reads it, and a channel access
// reads it together with the record SRAMs. An arrival write waits while a staying atom's mask
// write is due, which keeps one mask write and one counter increment per cycle. The channel
// waits for every arrival in the FIFO, even one held back that way, so a slot read never
// returns an allocated slot's old record. It also waits for mask writes and the scatter.
module slice_memory
  import amu_pkg::*;
(
  input  logic clk,
  input  logic [2:0] phase,

  input  logic scanning,
  input  logic scan_read,
  input  logic retry_read,
  input  logic [SLOT_BITS-1:0] scan_slot,
  output logic retry_grant,

  input  logic arrival_request,
  input  logic [SLOT_BITS-1:0] arrival_slot,
  input  logic [RECORD_BITS-1:0] arrival_data,
  input  logic [31:0] arrival_word,
  output logic arrival_grant,

  input  logic mask_write,
  input  logic [SLOT_BITS-1:0] mask_slot,
  input  logic [31:0] mask_word,

  input  logic access_request,
  input  logic access_write,
  input  logic [SLOT_BITS-1:0] access_slot,
  input  logic [RECORD_BITS-1:0] access_data,
  output logic access_grant,

  input  logic scatter_read,
  input  logic [SLOT_BITS-1:0] scatter_slot,

  output logic [RECORD_BITS-1:0] record_data,
  output logic [31:0] mask_data,
  output logic [CELL_BITS-1:0] mask_cell
);

  logic arrivals_open;
  logic record_enable;
  logic record_write;
  logic [SLOT_BITS-1:0] record_slot;
  logic [RECORD_BITS-1:0] record_wdata;
  logic mask_busy;
  logic mask_enable;
  logic mask_we;
  logic [SLOT_BITS-1:0] mask_addr;
  logic [31:0] mask_wdata;
  logic [31:0] mask_rdata;

  // owner
  // The grants look at the registered scanning flag rather than the snapshot lookup behind
  // scan_read, which keeps that lookup on the SRAM enable alone.
  assign arrivals_open = (phase == PHASE_DRAIN) | (phase == PHASE_COUNT);
  assign arrival_grant = arrival_request & arrivals_open & !scanning & !mask_write;
  assign retry_grant = retry_read & !scanning & !arrival_grant;
  // The channel reads the mask SRAM on every access, so it also yields to mask writes and to
  // the scatter. Both are flops, which keeps the request side the late input of the grant.
  assign mask_busy = mask_write | scatter_read;
  assign access_grant = access_request & !scanning & !arrival_request & !retry_read & !mask_busy;

  // record SRAMs
  assign record_enable = scan_read | arrival_grant | retry_grant | access_grant;
  assign record_write = arrival_grant | (access_grant & access_write);

  always_comb begin
    if (arrival_grant) begin
      record_slot = arrival_slot;
    end else if (access_grant) begin
      record_slot = access_slot;
    end else begin
      record_slot = scan_slot;
    end
  end

  // Only arrivals write in drain and count, only the channel in the other phases.
  assign record_wdata = arrivals_open ? arrival_data : access_data;

  for (genvar w = 0; w < 3; w++) begin : g_record
    sram_256x64 ram (
      .clk(clk),
      .ce(record_enable),
      .we(record_write),
      .addr(record_slot),
      .wdata(record_wdata[64 * w +: 64]),
      .rdata(record_data[64 * w +: 64])
    );
  end

  // mask SRAM
  assign mask_enable = mask_write | arrival_grant | scatter_read | access_grant;
  assign mask_we = mask_write | arrival_grant;

  always_comb begin
    if (mask_write) begin
      mask_addr = mask_slot;
      mask_wdata = mask_word;
    end else if (arrival_grant) begin
      mask_addr = arrival_slot;
      mask_wdata = arrival_word;
    end else if (scatter_read) begin
      mask_addr = scatter_slot;
      mask_wdata = arrival_word;
    end else begin
      mask_addr = access_slot;
      mask_wdata = arrival_word;
    end
  end

  sram_256x32 mask_ram (
    .clk(clk),
    .ce(mask_enable),
    .we(mask_we),
    .addr(mask_addr),
    .wdata(mask_wdata),
    .rdata(mask_rdata)
  );

  assign mask_data = mask_rdata;
  assign mask_cell = mask_rdata[CELL_BITS-1:0];

endmodule
