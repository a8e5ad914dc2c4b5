// Cell index and neighbor mask of a position, clamped to the box
module slice_place
  import amu_pkg::*;
(
  input  logic [POS_BITS-1:0] pos_x,
  input  logic [POS_BITS-1:0] pos_y,
  input  logic [POS_BITS-1:0] pos_z,
  input  logic [HALO_BITS-1:0] halo,
  input  logic [HALO_BITS-1:0] halo_high,
  input  logic halo_on,
  output logic [CELL_BITS-1:0] cell_index,
  output logic [NEIGHBORS-1:0] mask
);

  logic [2:0][BOX_BITS-1:0] clamped;
  logic [2:0] near_low;
  logic [2:0] near_high;

  function automatic logic [BOX_BITS-1:0] clamp(input logic [POS_BITS-1:0] position);
    if (position[POS_BITS-1]) begin
      return '0;
    end
    if (position[POS_BITS-2]) begin
      return '1;
    end
    return position[BOX_BITS-1:0];
  endfunction

  // step 0 is the low face, 1 no offset, 2 the high face
  function automatic logic near_face(input int step, input logic low, input logic high);
    if (step == 0) begin
      return low;
    end
    if (step == 2) begin
      return high;
    end
    return 1'b1;
  endfunction

  assign clamped[0] = clamp(pos_x);
  assign clamped[1] = clamp(pos_y);
  assign clamped[2] = clamp(pos_z);

  // halo_high is 2^24 - HALO, so it is only meaningful when HALO is not zero
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      near_low[axis] = clamped[axis] < halo;
      near_high[axis] = halo_on && (clamped[axis] >= halo_high);
    end
  end

  assign cell_index = {clamped[2][BOX_BITS-1 -: 2], clamped[1][BOX_BITS-1 -: 2], clamped[0][BOX_BITS-1 -: 2]};

  // bit index of offset (dx, dy, dz) is n = (dx+1) + 3(dy+1) + 9(dz+1), less one above 13
  always_comb begin
    mask = '0;
    for (int n = 0; n < 27; n++) begin
      if (n < 13) begin
        mask[n] = near_face(n % 3, near_low[0], near_high[0])
                & near_face((n / 3) % 3, near_low[1], near_high[1])
                & near_face(n / 9, near_low[2], near_high[2]);
      end else if (n > 13) begin
        mask[n - 1] = near_face(n % 3, near_low[0], near_high[0])
                    & near_face((n / 3) % 3, near_low[1], near_high[1])
                    & near_face(n / 9, near_low[2], near_high[2]);
      end
    end
  end

endmodule
