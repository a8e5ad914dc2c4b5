// Lamballe-AMU shared sizes, codes and field positions
package amu_pkg;

  // sizing
  localparam int ARRIVAL_DEPTH = 6;
  localparam int SLOTS = 256;
  localparam int SLOT_BITS = 8;
  localparam int CELLS = 64;
  localparam int CELL_BITS = 6;
  localparam int COUNT_BITS = 9;
  localparam int NEIGHBORS = 26;
  localparam int PORTS = 6;
  localparam int SLICES = 4;
  localparam int RECORD_BITS = 192;
  localparam int HEADER_BITS = 64;
  localparam int FLIT_BITS = 256;
  localparam int RX_BUFFER_DEPTH = 5;
  localparam int QUEUE_DEPTH = 64;
  localparam int LIST_WORDS = 128;

  // scan chains per level
  localparam int SLICE_CHAINS = 6;
  localparam int EXCHANGE_CHAINS = 14;
  localparam int TOP_CHAINS = 7;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + EXCHANGE_CHAINS + TOP_CHAINS;

  // positions: 26-bit two's complement, box is [0, 2^24)
  localparam int POS_BITS = 26;
  localparam int VEL_BITS = 24;
  localparam int BOX_BITS = 24;
  localparam int HALO_BITS = 24;

  // slot channel opcodes
  localparam logic [1:0] OP_READ_SLOT = 2'd0;
  localparam logic [1:0] OP_WRITE_SLOT = 2'd1;
  localparam logic [1:0] OP_READ_LIST = 2'd2;
  localparam logic [1:0] OP_READ_TABLE = 2'd3;

  // sequencer phases
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CLOSE = 3'd1;
  localparam logic [2:0] PHASE_SCAN = 3'd2;
  localparam logic [2:0] PHASE_DRAIN = 3'd3;
  localparam logic [2:0] PHASE_COUNT = 3'd4;
  localparam logic [2:0] PHASE_SCATTER = 3'd5;
  localparam logic [2:0] PHASE_DONE = 3'd6;

  // flit kinds
  localparam logic [1:0] KIND_ATOM = 2'b01;
  localparam logic [1:0] KIND_MARKER = 2'b10;

  // offset codes, one per axis
  localparam logic [1:0] OFFSET_ZERO = 2'b00;
  localparam logic [1:0] OFFSET_PLUS = 2'b01;
  localparam logic [1:0] OFFSET_MINUS = 2'b11;

  // torus ports
  localparam int PORT_PLUS_X = 0;
  localparam int PORT_MINUS_X = 1;
  localparam int PORT_PLUS_Y = 2;
  localparam int PORT_MINUS_Y = 3;
  localparam int PORT_PLUS_Z = 4;
  localparam int PORT_MINUS_Z = 5;

  // header fields
  localparam int HDR_KIND_LSB = 0;
  localparam int HDR_DEST_LSB = 2;
  localparam int HDR_SOURCE_LSB = 8;
  localparam int HDR_NODE_LSB = 14;
  localparam int HDR_STEP_LSB = 23;
  localparam int HDR_STEP_PARITY = 39;
  localparam int HDR_PARITY = 63;

  // record word 0: pos_x, pos_y, type, 4 parity bits
  // record words 1 and 2: 61 data bits, 3 parity bits
  function automatic logic [3:0] word0_parity(input logic [59:0] data);
    logic [3:0] parity;
    parity = '0;
    for (int i = 0; i < 60; i++) begin
      parity[i % 4] = parity[i % 4] ^ data[i];
    end
    return parity;
  endfunction

  function automatic logic [2:0] word_parity(input logic [60:0] data);
    logic [2:0] parity;
    parity = '0;
    for (int i = 0; i < 61; i++) begin
      parity[i % 3] = parity[i % 3] ^ data[i];
    end
    return parity;
  endfunction

  function automatic logic [191:0] record_with_parity(input logic [191:0] record);
    logic [191:0] result;
    result = record;
    result[63:60] = word0_parity(record[59:0]);
    result[127:125] = word_parity(record[124:64]);
    result[191:189] = word_parity(record[188:128]);
    return result;
  endfunction

  function automatic logic record_parity_ok(input logic [191:0] record);
    return (record[63:60] == word0_parity(record[59:0]))
        && (record[127:125] == word_parity(record[124:64]))
        && (record[191:189] == word_parity(record[188:128]));
  endfunction

  // neighbor index of an offset, codes per axis
  function automatic logic [4:0] neighbor_index(input logic [1:0] dx, input logic [1:0] dy, input logic [1:0] dz);
    int ix;
    int iy;
    int iz;
    int n;
    ix = (dx == OFFSET_PLUS) ? 2 : (dx == OFFSET_MINUS) ? 0 : 1;
    iy = (dy == OFFSET_PLUS) ? 2 : (dy == OFFSET_MINUS) ? 0 : 1;
    iz = (dz == OFFSET_PLUS) ? 2 : (dz == OFFSET_MINUS) ? 0 : 1;
    n = ix + 3 * iy + 9 * iz;
    return (n < 13) ? 5'(n) : 5'(n - 1);
  endfunction

endpackage
