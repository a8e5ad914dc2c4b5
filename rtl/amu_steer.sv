// Arrival steering from the six exchange ports to the four slices.
// Each port registers the arrival it is offered in an input stage. From there it is steered in the
// next cycle, or held in a one-entry skid register when no slice can take it. Each cycle the candidates, in
// port order from a rotating pointer, are matched one to one with the slices that hold a credit,
// in slice order starting after the slice that got the last arrival. The slice side of that
// match (which slice has which rank) is prepared a cycle ahead, so only the port ranks are formed
// from this cycle's valids. In drain, once every slice has reported no free slot and nothing
// pending for 8 cycles, the unmatched candidates are dropped.
module amu_steer
  import amu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [2:0] phase,

  // exchange side
  input  logic [PORTS-1:0] arr_in_valid,
  input  logic [PORTS-1:0][RECORD_BITS-1:0] arr_in_data,
  output logic [PORTS-1:0] arr_in_ready,

  // slice side
  output logic [SLICES-1:0] arr_out_valid,
  output logic [SLICES-1:0][RECORD_BITS-1:0] arr_out_data,
  input  logic [SLICES-1:0] arr_credit,
  input  logic [SLICES-1:0] dep_empty,
  input  logic [SLICES-1:0] no_free_slot,

  // overflow drops this cycle
  output logic [2:0] drop_count
);

  localparam int CREDIT_BITS = $clog2(ARRIVAL_DEPTH + 1) + 1;
  localparam int SETTLE_CYCLES = 8;

  // at least k of six bits set, for k = 1..6, from two three-bit halves
  function automatic logic [6:1] at_least(input logic [5:0] bits);
    logic [3:0] low;
    logic [3:0] high;
    logic [6:1] result;
    low = {&bits[2:0], (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]), |bits[2:0], 1'b1};
    high = {&bits[5:3], (bits[3] & bits[4]) | (bits[3] & bits[5]) | (bits[4] & bits[5]), |bits[5:3], 1'b1};
    for (int k = 1; k <= 6; k++) begin
      result[k] = 1'b0;
      for (int i = 0; i <= 3; i++) begin
        if (k - i >= 0 && k - i <= 3) begin
          result[k] = result[k] | (low[i] & high[k - i]);
        end
      end
    end
    return result;
  endfunction

  // the starting ports n of an order in which port m comes ahead of port p
  function automatic logic [PORTS-1:0] starts_with_ahead(input int p, input int m);
    logic [PORTS-1:0] starts;
    for (int n = 0; n < PORTS; n++) begin
      starts[n] = ((m - n + PORTS) % PORTS) < ((p - n + PORTS) % PORTS);
    end
    return starts;
  endfunction

  // slices with credit from slice start up to, not including, slice s
  function automatic logic [2:0] credits_before(input logic [SLICES-1:0] credit, input int start, input int s);
    logic [2:0] total;
    total = '0;
    for (int j = 0; j < (s - start + SLICES) % SLICES; j++) begin
      total = total + 3'(credit[(start + j) % SLICES]);
    end
    return total;
  endfunction

  logic forwarding;
  assign forwarding = (phase == PHASE_SCAN) || (phase == PHASE_DRAIN);

  // input stage
  // The match starts from these registers beside it, not from the exchange's outputs, which reach the top
  // late in the cycle (sign-off W8: -218 ps from arr5_valid through the port ranks). A stage loads while it
  // is empty or while the steering takes its arrival, so each port still moves one arrival a cycle.
  logic [PORTS-1:0] stage_valid_q;
  logic [PORTS-1:0] stage_ready_q;
  logic [PORTS-1:0][RECORD_BITS-1:0] stage_data_q;
  logic [PORTS-1:0] stage_load;

  assign stage_load = arr_in_valid & stage_ready_q;
  assign arr_in_ready = stage_ready_q;

  for (genvar n = 0; n < PORTS; n++) begin : g_stage
    logic stage_clk;

    clock_gate stage_gate (
      .clk(clk),
      .enable(stage_load[n] || !rst_n),
      .test_enable(test_mode),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data_q[n] <= arr_in_data[n];
    end
  end

  // skid registers
  logic [PORTS-1:0] held_q;
  logic [PORTS-1:0] ready_q;
  logic [PORTS-1:0][RECORD_BITS-1:0] held_data_q;
  logic [PORTS-1:0] candidate;
  logic [PORTS-1:0][RECORD_BITS-1:0] candidate_data;

  for (genvar n = 0; n < PORTS; n++) begin : g_skid
    logic skid_clk;

    clock_gate skid_gate (
      .clk(clk),
      .enable((ready_q[n] && stage_valid_q[n]) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(skid_clk)
    );

    // loads every offered arrival, and keeps it only when it is not steered
    always_ff @(posedge skid_clk) begin
      held_data_q[n] <= stage_data_q[n];
    end

    assign candidate[n] = held_q[n] || (ready_q[n] && stage_valid_q[n]);
    assign candidate_data[n] = held_q[n] ? held_data_q[n] : stage_data_q[n];
  end

  // Slice side of the match, registered: slice_rank_q[s][r] is set when slice s is the r-th
  // slice with credit in this cycle's order, credited_q[k] when at least k slices have credit.
  logic [SLICES-1:0][SLICES-1:0] slice_rank_q;
  logic [SLICES:1] credited_q;
  logic [SLICES-1:0] slice_start_q;

  // port rotation, port_before_q[p][m] set when port m comes ahead of port p
  logic [PORTS-1:0][PORTS-1:0] port_before_q;

  // port ranks among the candidates
  logic [PORTS-1:0][PORTS-1:0] port_rank;
  logic [SLICES:1] candidates;

  assign candidates = SLICES'(at_least(candidate));

  for (genvar n = 0; n < PORTS; n++) begin : g_port_rank
    logic [PORTS:1] ahead;

    assign ahead = at_least(candidate & port_before_q[n]);
    assign port_rank[n][0] = candidate[n] && !ahead[1];

    for (genvar r = 1; r < PORTS; r++) begin : g_rank
      assign port_rank[n][r] = candidate[n] && ahead[r] && !ahead[r + 1];
    end
  end

  // the candidate of rank r goes to the slice of rank r
  logic [SLICES-1:0][PORTS-1:0] select;
  logic [PORTS-1:0] port_granted;
  logic [SLICES-1:0] slice_granted;

  for (genvar s = 0; s < SLICES; s++) begin : g_select
    for (genvar n = 0; n < PORTS; n++) begin : g_port
      assign select[s][n] = |(port_rank[n][SLICES-1:0] & slice_rank_q[s]);
    end

    assign slice_granted[s] = |(slice_rank_q[s] & candidates);
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_granted
    assign port_granted[n] = |(port_rank[n][SLICES-1:0] & credited_q);
  end

  // slice outputs
  logic [SLICES-1:0][RECORD_BITS-1:0] steered_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_steer
    always_comb begin
      steered_data[s] = '0;
      for (int n = 0; n < PORTS; n++) begin
        steered_data[s] = steered_data[s] | ({RECORD_BITS{select[s][n]}} & candidate_data[n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arr_out_valid <= '0;
    end else begin
      arr_out_valid <= slice_granted;
    end
  end

  always_ff @(posedge clk) begin
    arr_out_data <= steered_data;
  end

  // credits per slice
  logic [SLICES-1:0][CREDIT_BITS-1:0] credits_q;
  logic [SLICES-1:0] has_credit_next;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic [CREDIT_BITS-1:0] credits_next;

    // has_credit_next is formed beside the sum to keep the grant off the adder
    always_comb begin
      credits_next = credits_q[s] + CREDIT_BITS'(arr_credit[s]) - CREDIT_BITS'(slice_granted[s]);
      has_credit_next[s] = arr_credit[s] || (credits_q[s] > CREDIT_BITS'(1))
                        || (credits_q[s] == CREDIT_BITS'(1) && !slice_granted[s]);
      if (!forwarding) begin
        credits_next = '0;
        has_credit_next[s] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q[s] <= '0;
      end else begin
        credits_q[s] <= credits_next;
      end
    end
  end

  // overflow condition, settled for SETTLE_CYCLES
  logic [SLICES-1:0] dep_empty_q;
  logic [SLICES-1:0] no_free_slot_q;
  logic box_full_q;
  logic [3:0] box_full_cycles_q;
  logic overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dep_empty_q <= '0;
      no_free_slot_q <= '0;
      box_full_q <= 1'b0;
      box_full_cycles_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      dep_empty_q <= dep_empty;
      no_free_slot_q <= no_free_slot;
      box_full_q <= (phase == PHASE_DRAIN) && (&dep_empty_q) && (&no_free_slot_q);
      if (!box_full_q) begin
        box_full_cycles_q <= '0;
      end else if (box_full_cycles_q != 4'(SETTLE_CYCLES)) begin
        box_full_cycles_q <= box_full_cycles_q + 4'd1;
      end
      overflow_q <= box_full_q && (box_full_cycles_q == 4'(SETTLE_CYCLES));
    end
  end

  logic [PORTS-1:0] dropped;
  logic [2:0] dropped_count;

  always_comb begin
    dropped = candidate & ~port_granted & {PORTS{overflow_q}};
    dropped_count = '0;
    for (int n = 0; n < PORTS; n++) begin
      dropped_count = dropped_count + 3'(dropped[n]);
    end
  end

  // next port order starts at the first candidate left waiting
  logic [PORTS-1:0] held_next;
  logic [SLICES:0] credited_exactly;
  logic [PORTS-1:0] first_waiting;
  logic [PORTS-1:0][PORTS-1:0] port_before_next;

  assign held_next = candidate & ~port_granted & ~dropped;
  assign credited_exactly = {1'b0, credited_q} ^ {credited_q, 1'b1};

  for (genvar n = 0; n < PORTS; n++) begin : g_waiting
    assign first_waiting[n] = held_next[n] && |(port_rank[n][SLICES:0] & credited_exactly);
  end

  logic [PORTS-1:0][PORTS-1:0] port_before_reset;

  for (genvar p = 0; p < PORTS; p++) begin : g_order
    for (genvar m = 0; m < PORTS; m++) begin : g_ahead
      assign port_before_next[p][m] = (first_waiting != '0) ? |(first_waiting & starts_with_ahead(p, m))
                                                            : port_before_q[p][m];
      assign port_before_reset[p][m] = m < p;
    end
  end

  // next slice order starts after the last slice served
  logic [SLICES+1:1] served;
  logic [SLICES-1:0] last_served;
  logic [SLICES-1:0] last_slice;
  logic [SLICES-1:0] slice_start_next;
  logic [SLICES-1:0][SLICES-1:0] slice_rank_next;
  logic [SLICES:1] credited_next;
  logic [2:0] credit_total;

  assign served = {1'b0, candidates & credited_q};
  assign last_served = served[SLICES:1] & ~served[SLICES+1:2];
  assign slice_start_next = served[1] ? {last_slice[SLICES-2:0], last_slice[SLICES-1]} : slice_start_q;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_rank
    logic [SLICES-1:0][2:0] rank_from;

    assign last_slice[s] = |(slice_rank_q[s] & last_served);

    for (genvar p = 0; p < SLICES; p++) begin : g_start
      assign rank_from[p] = credits_before(has_credit_next, p, s);
    end

    for (genvar r = 0; r < SLICES; r++) begin : g_rank
      logic [SLICES-1:0] start_match;

      for (genvar p = 0; p < SLICES; p++) begin : g_match
        assign start_match[p] = slice_start_next[p] && rank_from[p] == 3'(r);
      end

      assign slice_rank_next[s][r] = has_credit_next[s] && start_match != '0;
    end
  end

  always_comb begin
    credit_total = '0;
    for (int s = 0; s < SLICES; s++) begin
      credit_total = credit_total + 3'(has_credit_next[s]);
    end
  end

  for (genvar k = 1; k <= SLICES; k++) begin : g_credited
    assign credited_next[k] = credit_total >= 3'(k);
  end

  logic [PORTS-1:0] stage_valid_next;

  assign stage_valid_next = stage_load | (stage_valid_q & ~ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_ready_q <= '0;
      held_q <= '0;
      ready_q <= '0;
      drop_count <= '0;
      slice_rank_q <= '0;
      credited_q <= '0;
      slice_start_q <= SLICES'(1);
      port_before_q <= port_before_reset;
    end else begin
      stage_valid_q <= stage_valid_next;
      stage_ready_q <= ~stage_valid_next | ~held_next;
      held_q <= held_next;
      ready_q <= ~held_next;
      drop_count <= dropped_count;
      slice_rank_q <= slice_rank_next;
      credited_q <= credited_next;
      slice_start_q <= slice_start_next;
      port_before_q <= port_before_next;
    end
  end

endmodule
