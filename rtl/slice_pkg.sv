// Find and decode helpers shared by the slice's allocators
package slice_pkg;

  // lowest set bit, one-hot, through a log-depth prefix OR
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] below;
    below = bits;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    return bits & ~(below << 1);
  endfunction

  // at least two bits set
  function automatic logic several_ones(input logic [15:0] bits);
    logic [15:0] any_set;
    logic [15:0] two_set;
    any_set = bits;
    two_set = '0;
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i < 16; i = i + 2 * width) begin
        two_set[i] = two_set[i] | two_set[i + width] | (any_set[i] & any_set[i + width]);
        any_set[i] = any_set[i] | any_set[i + width];
      end
    end
    return two_set[0];
  endfunction

  function automatic logic [3:0] index_of(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] decode16(input logic [3:0] index);
    return 16'(1) << index;
  endfunction

endpackage
