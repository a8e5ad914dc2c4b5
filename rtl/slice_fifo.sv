// Arrival FIFO with slot allocation at entry and credit return
//
// An arrival is captured in the input register, gets its slot from the allocator in the next
// cycle and enters the FIFO together with its {mask, cell}. The FIFO is written to the SRAMs
// only after the scan. We return a credit only while the phase is scan or drain, and only
// while every promised arrival still has both a FIFO entry and a free slot waiting for it.
// The outstanding credits are cleared whenever the phase is neither.
module slice_fifo
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [2:0] phase_in,

  input  logic arr_valid,
  input  logic [RECORD_BITS-1:0] arr_data,
  output logic arr_credit,

  input  logic [HALO_BITS-1:0] halo,
  input  logic [HALO_BITS-1:0] halo_high,
  input  logic halo_on,

  output logic alloc_valid,
  input  logic alloc_found,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  input  logic [SLOT_BITS:0] free_count,

  output logic write_request,
  output logic [SLOT_BITS-1:0] write_slot,
  output logic [RECORD_BITS-1:0] write_data,
  output logic [31:0] write_word,
  input  logic write_grant,

  output logic arr_written,
  output logic fifo_empty,
  output logic idle
);

  localparam int DEPTH = ARRIVAL_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS_FIFO = $clog2(DEPTH + 1);
  localparam int PROMISE_BITS = SLOT_BITS + 1;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [31:0] word;
    logic [RECORD_BITS-1:0] record;
  } arrival_t;

  logic in_valid_q;
  logic [RECORD_BITS-1:0] in_data_q;
  logic in_clk;
  logic [CELL_BITS-1:0] in_cell;
  logic [NEIGHBORS-1:0] in_mask;

  arrival_t entry_q [DEPTH];
  arrival_t new_entry;
  arrival_t head;
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [COUNT_BITS_FIFO-1:0] count_q;
  logic [COUNT_BITS_FIFO-1:0] count_d;
  logic full;
  logic alloc_take;

  logic [COUNT_BITS_FIFO-1:0] outstanding_q;
  logic [COUNT_BITS_FIFO-1:0] outstanding_d;
  logic [PROMISE_BITS-1:0] promised;
  logic credit_open;
  logic give;
  logic arr_credit_q;
  logic arr_written_q;
  logic fifo_empty_q;

  // input register
  clock_gate in_gate (
    .clk(clk),
    .enable(arr_valid | !rst_n),
    .test_enable(test_mode),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= arr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else if (arr_valid) begin
      in_valid_q <= 1'b1;
    end else if (alloc_take) begin
      in_valid_q <= 1'b0;
    end
  end

  slice_place place (
    .pos_x(in_data_q[25:0]),
    .pos_y(in_data_q[51:26]),
    .pos_z(in_data_q[89:64]),
    .halo(halo),
    .halo_high(halo_high),
    .halo_on(halo_on),
    .cell_index(in_cell),
    .mask(in_mask)
  );

  // allocate and enter
  assign full = count_q == COUNT_BITS_FIFO'(DEPTH);
  assign alloc_valid = in_valid_q & !full;
  assign alloc_take = alloc_valid & alloc_found;

  assign new_entry.slot = alloc_slot;
  assign new_entry.word = {in_mask, in_cell};
  assign new_entry.record = in_data_q;

  // The entry is loaded whether or not a slot is found, and only the pointer waits for one.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    arrival_t entry;

    clock_gate entry_gate (
      .clk(clk),
      .enable((alloc_valid & (write_q == POINTER_BITS'(i))) | !rst_n),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= new_entry;
    end

    assign entry_q[i] = entry;
  end

  always_comb begin
    count_d = count_q;
    if (alloc_take) begin
      count_d = count_d + 1'b1;
    end
    if (write_grant) begin
      count_d = count_d - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_d;
      if (alloc_take) begin
        write_q <= (write_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (write_grant) begin
        read_q <= (read_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
    end
  end

  assign write_request = count_q != '0;
  assign head = entry_q[read_q];
  assign write_slot = head.slot;
  assign write_data = head.record;
  assign write_word = head.word;

  // credits
  assign credit_open = (phase_in == PHASE_SCAN) | (phase_in == PHASE_DRAIN);
  assign promised = PROMISE_BITS'(outstanding_q) + PROMISE_BITS'(in_valid_q);
  assign give = credit_open
              & ((promised + PROMISE_BITS'(count_q)) < PROMISE_BITS'(DEPTH))
              & (promised < free_count);

  always_comb begin
    outstanding_d = outstanding_q;
    if (give) begin
      outstanding_d = outstanding_d + 1'b1;
    end
    if (arr_valid && outstanding_q != '0) begin
      outstanding_d = outstanding_d - 1'b1;
    end
    if (!credit_open) begin
      outstanding_d = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      arr_credit_q <= 1'b0;
      arr_written_q <= 1'b0;
      fifo_empty_q <= 1'b1;
    end else begin
      outstanding_q <= outstanding_d;
      arr_credit_q <= give;
      arr_written_q <= write_grant;
      fifo_empty_q <= (count_d == '0) & !(arr_valid | (in_valid_q & !alloc_take));
    end
  end

  assign arr_credit = arr_credit_q;
  assign arr_written = arr_written_q;
  assign fifo_empty = fifo_empty_q;
  assign idle = (count_q == '0) & !in_valid_q;

endmodule
