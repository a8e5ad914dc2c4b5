// Torus transmit port: departure queue, output buffer and router credits
//
// The queue SRAM is single-port, so we read it only in cycles in which the
// departure side does not write it. Read data lands in a two-flit output
// buffer whose head register drives txN_data. A flit is offered (tx_valid
// high for one cycle) only while we hold a router credit, one per cycle.
module xchg_tx
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic write_valid,
  input  logic [FLIT_BITS-1:0] write_flit,
  output logic queue_read,

  output logic tx_valid,
  output logic [FLIT_BITS-1:0] tx_data,
  input  logic tx_credit,

  output logic tx_atom,
  output logic [4:0] tx_credits
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  logic credit_pin_q;
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;
  logic [QUEUE_BITS:0] queue_count;
  logic read_pending;
  logic [1:0] buffer_count;
  logic [4:0] credit_count;
  logic tx_valid_q;
  logic tx_atom_q;
  logic [FLIT_BITS-1:0] head_flit;
  logic [FLIT_BITS-1:0] spare_flit;
  logic [FLIT_BITS-1:0] read_data;

  logic read_issue;
  logic [1:0] remaining;
  logic [1:0] buffer_next;
  logic head_load;
  logic spare_load;
  logic [FLIT_BITS-1:0] head_source;
  logic [1:0] head_kind_next;
  logic [4:0] credit_next;
  logic send_next;

  // credit pin register
  // No reset here, so that the pin drives the flop alone. The router keeps
  // tx_credit low through the core reset, which clears this flop in a cycle.
  always_ff @(posedge clk) begin
    credit_pin_q <= tx_credit;
  end

  // queue read scheduling
  // A read is issued only when its flit is sure to find room in the output
  // buffer, counting the read already in flight and the flit sent this cycle.
  always_comb begin
    read_issue = 1'b0;
    if (!write_valid && queue_count != '0) begin
      if (3'(buffer_count) + 3'(read_pending) - 3'(tx_valid_q) <= 3'd1) begin
        read_issue = 1'b1;
      end
    end
  end

  assign queue_read = read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(write_valid) - (QUEUE_BITS + 1)'(read_issue);
      read_pending <= read_issue;
    end
  end

  sram_64x256 queue (
    .clk(clk),
    .ce(write_valid | read_issue),
    .we(write_valid),
    .addr(write_valid ? write_pointer : read_pointer),
    .wdata(write_flit),
    .rdata(read_data)
  );

  // output buffer control
  always_comb begin
    remaining = buffer_count - 2'(tx_valid_q);
    buffer_next = remaining + 2'(read_pending);
    head_load = (remaining == 2'd0 && read_pending) || (tx_valid_q && buffer_count == 2'd2);
    spare_load = read_pending && remaining == 2'd1;
    head_source = (buffer_count == 2'd2) ? spare_flit : read_data;
    head_kind_next = head_load ? head_source[1:0] : head_flit[1:0];
  end

  // router credits
  // The counter saturates at 31, which a router that keeps to its buffer
  // count never reaches.
  always_comb begin
    credit_next = credit_count;
    if (tx_valid_q && !credit_pin_q) begin
      credit_next = credit_count - 1'b1;
    end else if (!tx_valid_q && credit_pin_q && credit_count != 5'd31) begin
      credit_next = credit_count + 1'b1;
    end
    send_next = buffer_next != 2'd0 && credit_next != 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      credit_count <= '0;
      tx_valid_q <= 1'b0;
      tx_atom_q <= 1'b0;
    end else begin
      buffer_count <= buffer_next;
      credit_count <= credit_next;
      tx_valid_q <= send_next;
      tx_atom_q <= send_next && head_kind_next == KIND_ATOM;
    end
  end

  // output buffer banks
  logic head_enable;
  logic head_clock;
  logic spare_enable;
  logic spare_clock;

  assign head_enable = head_load | !rst_n;
  assign spare_enable = spare_load | !rst_n;

  clock_gate head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(test_mode),
    .gated_clk(head_clock)
  );

  clock_gate spare_gate (
    .clk(clk),
    .enable(spare_enable),
    .test_enable(test_mode),
    .gated_clk(spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_flit <= head_source;
  end

  always_ff @(posedge spare_clock) begin
    spare_flit <= read_data;
  end

  assign tx_valid = tx_valid_q;
  assign tx_data = head_flit;
  assign tx_atom = tx_atom_q;
  assign tx_credits = credit_count;

endmodule
