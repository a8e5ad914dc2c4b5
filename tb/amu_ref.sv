// Lamballe-AMU reference model of records, flits, scan outcome and cell lists
package amu_ref;

  typedef logic [191:0] record_t;
  typedef logic [255:0] flit_t;
  typedef logic [63:0] header_t;

  localparam int BOX = 1 << 24;
  localparam int SLICE_COUNT = 4;
  localparam int SLOT_COUNT = 256;
  localparam int PORT_COUNT = 6;
  localparam int CELL_COUNT = 64;
  localparam int NEIGHBOR_COUNT = 26;
  localparam int LIST_ENTRIES = 512;
  localparam int LIST_WORDS = 128;
  localparam int RX_CREDITS = 5;

  localparam logic [1:0] KIND_ATOM = 2'b01;
  localparam logic [1:0] KIND_MARKER = 2'b10;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_LIST = 2'd2;
  localparam logic [1:0] OP_TABLE = 2'd3;

  // scan outcome of one stored atom
  typedef struct {
    bit leaves;
    bit range_error;
    int dx;
    int dy;
    int dz;
    int port;
    flit_t flit;
    logic [5:0] cell_index;
    logic [25:0] mask;
  } fate_t;

  // reference functions of the specification
  class amu_model;

    // parity
    static function record_t seal(record_t record);
      record_t sealed;
      sealed = record;
      sealed[63:60] = '0;
      sealed[127:125] = '0;
      sealed[191:189] = '0;
      for (int i = 0; i < 60; i++) begin
        sealed[60 + i % 4] ^= record[i];
      end
      for (int i = 0; i < 61; i++) begin
        sealed[125 + i % 3] ^= record[64 + i];
        sealed[189 + i % 3] ^= record[128 + i];
      end
      return sealed;
    endfunction

    static function bit record_good(record_t record);
      return seal(record) == record;
    endfunction

    static function header_t seal_header(header_t header);
      header_t sealed;
      sealed = header;
      sealed[63] = ^header[62:0];
      return sealed;
    endfunction

    // record fields
    static function record_t make_record(int x, int y, int z, int vx, int vy, int vz,
                                            int identity, int kind);
      record_t record;
      logic [25:0] px;
      logic [25:0] py;
      logic [25:0] pz;
      logic [23:0] id;
      px = x[25:0];
      py = y[25:0];
      pz = z[25:0];
      id = identity[23:0];
      record = '0;
      record[25:0] = px;
      record[51:26] = py;
      record[59:52] = kind[7:0];
      record[89:64] = pz;
      record[113:90] = vx[23:0];
      record[124:114] = id[10:0];
      record[151:128] = vy[23:0];
      record[175:152] = vz[23:0];
      record[188:176] = id[23:11];
      return seal(record);
    endfunction

    static function int position(record_t record, int axis);
      logic signed [25:0] coordinate;
      case (axis)
        0: coordinate = record[25:0];
        1: coordinate = record[51:26];
        default: coordinate = record[89:64];
      endcase
      return int'(coordinate);
    endfunction

    static function record_t set_position(record_t record, int axis, int value);
      record_t changed;
      changed = record;
      case (axis)
        0: changed[25:0] = value[25:0];
        1: changed[51:26] = value[25:0];
        default: changed[89:64] = value[25:0];
      endcase
      return seal(changed);
    endfunction

    static function int identity(record_t record);
      return int'({record[188:176], record[124:114]});
    endfunction

    // coordinate side, 2 when out of range
    static function int side(int coordinate);
      if (coordinate < -BOX || coordinate >= 2 * BOX) return 2;
      if (coordinate < 0) return -1;
      if (coordinate >= BOX) return 1;
      return 0;
    endfunction

    static function int clamp(int coordinate);
      if (coordinate < 0) return 0;
      if (coordinate >= BOX) return BOX - 1;
      return coordinate;
    endfunction

    // offsets
    static function logic [1:0] offset_code(int d);
      return (d > 0) ? 2'b01 : (d < 0) ? 2'b11 : 2'b00;
    endfunction

    static function int neighbor_index(int dx, int dy, int dz);
      int n;
      n = (dx + 1) + 3 * (dy + 1) + 9 * (dz + 1);
      return (n < 13) ? n : n - 1;
    endfunction

    static function void neighbor_offset(int index, output int dx, output int dy, output int dz);
      int n;
      n = (index < 13) ? index : index + 1;
      dx = n % 3 - 1;
      dy = (n / 3) % 3 - 1;
      dz = n / 9 - 1;
    endfunction

    // departure port, first nonzero axis in x, y, z order
    static function int departure_port(int dx, int dy, int dz);
      if (dx != 0) return (dx > 0) ? 0 : 1;
      if (dy != 0) return (dy > 0) ? 2 : 3;
      return (dz > 0) ? 4 : 5;
    endfunction

    // arrival port of a flit from the neighbor at source offset s, under x-y-z routing
    static function int arrival_port(int sx, int sy, int sz);
      if (sz != 0) return (sz > 0) ? 4 : 5;
      if (sy != 0) return (sy > 0) ? 2 : 3;
      return (sx > 0) ? 0 : 1;
    endfunction

    static function header_t make_header(logic [1:0] kind, int dx, int dy, int dz,
                                            logic [2:0] node_x, logic [2:0] node_y,
                                            logic [2:0] node_z, int step);
      header_t header;
      logic [15:0] step_bits;
      step_bits = step[15:0];
      header = '0;
      header[1:0] = kind;
      header[3:2] = offset_code(dx);
      header[5:4] = offset_code(dy);
      header[7:6] = offset_code(dz);
      header[9:8] = offset_code(-dx);
      header[11:10] = offset_code(-dy);
      header[13:12] = offset_code(-dz);
      header[16:14] = node_x;
      header[19:17] = node_y;
      header[22:20] = node_z;
      header[38:23] = step_bits;
      header[39] = step_bits[0];
      return seal_header(header);
    endfunction

    static function flit_t marker_flit(int dx, int dy, int dz, logic [2:0] node_x,
                                          logic [2:0] node_y, logic [2:0] node_z, int step);
      return {192'b0, make_header(KIND_MARKER, dx, dy, dz, node_x, node_y, node_z, step)};
    endfunction

    // cell and neighbor mask of a kept atom, from clamped coordinates
    static function logic [5:0] cell_of(record_t record);
      logic [23:0] x;
      logic [23:0] y;
      logic [23:0] z;
      x = 24'(clamp(position(record, 0)));
      y = 24'(clamp(position(record, 1)));
      z = 24'(clamp(position(record, 2)));
      return {z[23:22], y[23:22], x[23:22]};
    endfunction

    static function logic [25:0] mask_of(record_t record, int halo);
      logic [25:0] mask;
      int c[3];
      int d[3];
      bit near;
      for (int axis = 0; axis < 3; axis++) c[axis] = clamp(position(record, axis));
      mask = '0;
      for (int index = 0; index < NEIGHBOR_COUNT; index++) begin
        neighbor_offset(index, d[0], d[1], d[2]);
        near = 1;
        for (int axis = 0; axis < 3; axis++) begin
          if (d[axis] > 0 && c[axis] < BOX - halo) near = 0;
          if (d[axis] < 0 && c[axis] >= halo) near = 0;
        end
        mask[index] = near;
      end
      return mask;
    endfunction


    // mask SRAM word of a slot
    static function logic [31:0] mask_word(record_t record, int halo);
      return {mask_of(record, halo), cell_of(record)};
    endfunction

    // one bit of a record word inverted, a data bit or one of the word's parity bits
    static function record_t spoil(record_t record, int word, bit parity_bit, int lane);
      record_t spoiled;
      int index;
      spoiled = record;
      if (parity_bit) index = 64 * word + ((word == 0) ? 60 + lane % 4 : 61 + lane % 3);
      else index = 64 * word + ((word == 0) ? (lane * 13) % 60 : (lane * 13) % 61);
      spoiled[index] = ~spoiled[index];
      return spoiled;
    endfunction

    static function fate_t classify(record_t record, int halo, logic [2:0] node_x,
                                       logic [2:0] node_y, logic [2:0] node_z, int step);
      fate_t fate;
      int s[3];
      record_t moved;
      fate = '{default: 0};
      for (int axis = 0; axis < 3; axis++) begin
        s[axis] = side(position(record, axis));
        if (s[axis] == 2) fate.range_error = 1;
      end
      fate.cell_index = cell_of(record);
      fate.mask = mask_of(record, halo);
      if (fate.range_error || (s[0] == 0 && s[1] == 0 && s[2] == 0)) return fate;

      fate.leaves = 1;
      fate.dx = s[0];
      fate.dy = s[1];
      fate.dz = s[2];
      fate.port = departure_port(s[0], s[1], s[2]);
      moved = record;
      for (int axis = 0; axis < 3; axis++) begin
        moved = set_position(moved, axis, position(record, axis) - s[axis] * BOX);
      end
      fate.flit = {moved, make_header(KIND_ATOM, s[0], s[1], s[2], node_x, node_y, node_z, step)};
      return fate;
    endfunction

  endclass

  // expected cell lists and table from the occupancy read back
  class list_model;
    int count_a[CELL_COUNT];
    int count_b[CELL_COUNT];
    int start_a[CELL_COUNT];
    int start_b[CELL_COUNT];
    logic [15:0] list_a[$];
    logic [15:0] list_b[$];

    function void build(bit used[SLICE_COUNT][SLOT_COUNT], logic [5:0] cells[SLICE_COUNT][SLOT_COUNT]);
      int sum_a;
      int sum_b;
      list_a.delete();
      list_b.delete();
      sum_a = 0;
      sum_b = 0;
      for (int c = 0; c < CELL_COUNT; c++) begin
        start_a[c] = sum_a;
        start_b[c] = sum_b;
        count_a[c] = 0;
        count_b[c] = 0;
        for (int slice = 0; slice < SLICE_COUNT; slice++) begin
          for (int slot = 0; slot < SLOT_COUNT; slot++) begin
            if (used[slice][slot] && cells[slice][slot] == 6'(c)) begin
              if (slice < 2) begin
                list_a.push_back({1'b1, 5'b0, 2'(slice), 8'(slot)});
                count_a[c]++;
              end else begin
                list_b.push_back({1'b1, 5'b0, 2'(slice), 8'(slot)});
                count_b[c]++;
              end
            end
          end
        end
        sum_a += count_a[c];
        sum_b += count_b[c];
      end
    endfunction

    function logic [191:0] table_word(int c);
      logic [191:0] word;
      word = '0;
      word[8:0] = 9'(start_a[c]);
      word[25:16] = 10'(count_a[c]);
      word[40:32] = 9'(start_b[c]);
      word[57:48] = 10'(count_b[c]);
      return word;
    endfunction
  endclass

endpackage
