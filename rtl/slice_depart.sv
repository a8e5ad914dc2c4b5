// Four-entry departure buffer: a head register that drives the exchange and three behind it
module slice_depart
  import amu_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic push_valid,
  input  logic [SLOT_BITS-1:0] push_slot,
  input  logic [2:0] push_port,
  input  logic [5:0] push_dest,
  input  logic [RECORD_BITS-1:0] push_data,

  input  logic drop,
  input  logic offer_next,

  output logic dep_valid,
  output logic [2:0] dep_port,
  output logic [5:0] dep_dest,
  output logic [RECORD_BITS-1:0] dep_data,
  input  logic dep_ready,

  output logic [15:0] head_group,
  output logic [15:0] head_bit,
  output logic [15:0] head_group_next_fire,
  output logic [15:0] head_group_next_hold,
  output logic dropped,
  output logic [SLOT_BITS-1:0] dropped_slot,
  output logic [2:0] count
);

  localparam int BODY = 3;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [2:0] port;
    logic [5:0] dest;
    logic [RECORD_BITS-1:0] data;
  } departure_t;

  departure_t push_entry;
  departure_t head_q;
  departure_t head_d;
  departure_t body_q [BODY];

  logic head_valid_q;
  logic head_valid_d;
  logic dep_valid_q;
  logic [15:0] head_group_q;
  logic [15:0] head_bit_q;
  logic [1:0] body_count_q;
  logic [1:0] body_count_d;
  logic [1:0] read_q;
  logic [1:0] write_q;

  logic fire;
  logic pop;
  logic head_load;
  logic body_has;
  logic take_body;
  logic take_push;
  logic push_to_body;
  logic entry_waiting;
  logic [15:0] head_group_load;
  logic head_enable;
  logic head_clk;

  assign push_entry.slot = push_slot;
  assign push_entry.port = push_port;
  assign push_entry.dest = push_dest;
  assign push_entry.data = push_data;

  // In settle mode the head leaves without a transfer, one entry per cycle.
  assign fire = dep_valid_q & dep_ready;
  assign pop = head_valid_q & (fire | drop);
  assign head_load = !head_valid_q | pop;
  assign body_has = body_count_q != 2'd0;
  assign take_body = head_load & body_has;
  assign take_push = head_load & !body_has & push_valid;
  assign push_to_body = push_valid & !take_push;
  assign entry_waiting = body_has | push_valid;

  assign head_valid_d = head_load ? entry_waiting : 1'b1;
  assign head_d = body_has ? body_q[read_q] : push_entry;

  always_comb begin
    body_count_d = body_count_q;
    if (push_to_body) begin
      body_count_d = body_count_d + 2'd1;
    end
    if (take_body) begin
      body_count_d = body_count_d - 2'd1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      dep_valid_q <= 1'b0;
      body_count_q <= '0;
      read_q <= '0;
      write_q <= '0;
    end else begin
      head_valid_q <= head_valid_d;
      dep_valid_q <= head_valid_d & offer_next;
      body_count_q <= body_count_d;
      if (take_body) begin
        read_q <= (read_q == 2'(BODY - 1)) ? 2'd0 : read_q + 2'd1;
      end
      if (push_to_body) begin
        write_q <= (write_q == 2'(BODY - 1)) ? 2'd0 : write_q + 2'd1;
      end
    end
  end

  // head register
  assign head_enable = (head_load & entry_waiting) | !rst_n;
  assign head_group_load = decode16(head_d.slot[7:4]);

  // next head group with and without a transfer
  // The allocator selects between the two with its own copy of the transfer, which keeps
  // dep_ready and the reset off its group picks. Both leave out the reset term of
  // head_enable because the allocator resets its picks in that cycle anyway.
  assign head_group_next_fire = entry_waiting ? head_group_load : head_group_q;
  assign head_group_next_hold = ((!head_valid_q | drop) & entry_waiting) ? head_group_load : head_group_q;

  clock_gate head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_d;
    head_group_q <= head_group_load;
    head_bit_q <= decode16(head_d.slot[3:0]);
  end

  // body entries
  for (genvar i = 0; i < BODY; i++) begin : g_body
    logic entry_clk;
    departure_t entry;

    clock_gate entry_gate (
      .clk(clk),
      .enable((push_to_body & (write_q == 2'(i))) | !rst_n),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign body_q[i] = entry;
  end

  assign dep_valid = dep_valid_q;
  assign dep_port = head_q.port;
  assign dep_dest = head_q.dest;
  assign dep_data = head_q.data;
  assign head_group = head_group_q;
  assign head_bit = head_bit_q;
  assign dropped = head_valid_q & drop;
  assign dropped_slot = head_q.slot;
  assign count = {1'b0, body_count_q} + {2'b00, head_valid_q};

endmodule
