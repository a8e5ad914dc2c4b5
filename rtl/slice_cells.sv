// Cell counters, counter stream and slot scatter stream
//
// Each staying atom and each written arrival adds one to the counter of its cell, and the
// counters are cleared at scan_go. The 64 counters leave one per cycle, cell 0 first, from
// the cycle after count_go. After scatter_go we read the mask SRAM for slots 0 to 255, one
// per cycle, and report {slot, cell} for the occupied ones. Slot s appears on lst_* in the
// cycle 3 + s after scatter_go.
module slice_cells
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic clear,
  input  logic add_valid,
  input  logic [CELL_BITS-1:0] add_cell,

  input  logic count_go,
  output logic cnt_valid,
  output logic [CELL_BITS-1:0] cnt_cell,
  output logic [COUNT_BITS-1:0] cnt_value,

  input  logic scatter_go,
  output logic scatter_read,
  output logic [SLOT_BITS-1:0] scatter_slot,
  input  logic scatter_free,
  input  logic [CELL_BITS-1:0] mask_cell,
  output logic lst_valid,
  output logic [SLOT_BITS-1:0] lst_slot,
  output logic [CELL_BITS-1:0] lst_cell
);

  logic [COUNT_BITS-1:0] counter_q [CELLS];
  logic add_valid_q;
  logic [CELL_BITS-1:0] add_cell_q;
  logic [CELL_BITS-1:0] select;
  logic [COUNT_BITS-1:0] selected;

  logic streaming_q;
  logic [CELL_BITS-1:0] stream_cell_q;
  logic cnt_valid_q;
  logic [CELL_BITS-1:0] cnt_cell_q;
  logic [COUNT_BITS-1:0] cnt_value_q;

  logic scattering_q;
  logic [SLOT_BITS-1:0] scatter_slot_q;
  logic read_valid_q;
  logic read_occupied_q;
  logic [SLOT_BITS-1:0] read_slot_q;
  logic lst_valid_q;
  logic [SLOT_BITS-1:0] lst_slot_q;
  logic [CELL_BITS-1:0] lst_cell_q;

  // counters
  // One read port serves both the increment and the stream, because no atom is counted
  // once count_ready is raised.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid_q <= 1'b0;
    end else begin
      add_valid_q <= add_valid & !clear;
    end
  end

  always_ff @(posedge clk) begin
    add_cell_q <= add_cell;
  end

  assign select = add_valid_q ? add_cell_q : stream_cell_q;
  assign selected = counter_q[select];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CELLS; c++) begin
      if (clear || !rst_n) begin
        counter_q[c] <= '0;
      end else if (add_valid_q && add_cell_q == CELL_BITS'(c)) begin
        counter_q[c] <= selected + 1'b1;
      end
    end
  end

  // counter stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming_q <= 1'b0;
      stream_cell_q <= '0;
      cnt_valid_q <= 1'b0;
      cnt_cell_q <= '0;
      cnt_value_q <= '0;
    end else begin
      cnt_valid_q <= count_go | streaming_q;
      if (count_go || streaming_q) begin
        cnt_cell_q <= stream_cell_q;
        cnt_value_q <= selected;
        stream_cell_q <= stream_cell_q + 1'b1;
        streaming_q <= stream_cell_q != CELL_BITS'(CELLS - 1);
      end
    end
  end

  // scatter stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scattering_q <= 1'b0;
      scatter_slot_q <= '0;
      read_valid_q <= 1'b0;
      lst_valid_q <= 1'b0;
      lst_slot_q <= '0;
      lst_cell_q <= '0;
    end else begin
      if (scatter_go) begin
        scattering_q <= 1'b1;
      end else if (scattering_q && scatter_slot_q == SLOT_BITS'(SLOTS - 1)) begin
        scattering_q <= 1'b0;
      end
      if (scattering_q) begin
        scatter_slot_q <= scatter_slot_q + 1'b1;
      end
      read_valid_q <= scattering_q;
      lst_valid_q <= read_valid_q & read_occupied_q;
      if (read_valid_q) begin
        lst_slot_q <= read_slot_q;
        lst_cell_q <= mask_cell;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_occupied_q <= !scatter_free;
    read_slot_q <= scatter_slot_q;
  end

  assign scatter_read = scattering_q;
  assign scatter_slot = scatter_slot_q;

  assign cnt_valid = cnt_valid_q;
  assign cnt_cell = cnt_cell_q;
  assign cnt_value = cnt_value_q;
  assign lst_valid = lst_valid_q;
  assign lst_slot = lst_slot_q;
  assign lst_cell = lst_cell_q;

endmodule
