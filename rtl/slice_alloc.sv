// Free-slot bitmap and single-cycle allocator
//
// The arrival in the FIFO's input register gets the lowest free slot, where the slot that
// the exchange takes from the departure buffer in this cycle already counts as free. We keep
// a 16-bit group summary beside the 256-bit map and pick the lowest non-empty group a cycle
// ahead, both without and with the next departing slot, so the find itself is a 16-way pick
// inside a registered group. The two finds run in parallel, as do the next cycle's group picks,
// summary and free count for a cycle with and without a transfer, and dep_ready only selects
// between them at the end. The allocated group stays non-empty exactly when it held two or more
// free slots, which updates the summary without a second reduction over the new map.
module slice_alloc
  import amu_pkg::*;
  import slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic alloc_valid,
  output logic alloc_found,
  output logic [SLOT_BITS-1:0] alloc_slot,

  input  logic depart_valid,
  input  logic depart_ready,
  input  logic [15:0] depart_group,
  input  logic [15:0] depart_bit,
  input  logic [15:0] depart_group_next_fire,
  input  logic [15:0] depart_group_next_hold,

  input  logic [SLOT_BITS-1:0] channel_slot,
  input  logic channel_claim,
  output logic channel_free,

  input  logic [SLOT_BITS-1:0] scatter_slot,
  output logic scatter_free,

  output logic [SLOTS-1:0] free_map,
  output logic [SLOT_BITS:0] free_count,
  output logic no_free_slot
);

  localparam int GROUPS = 16;
  localparam int WIDTH = 16;

  logic [SLOTS-1:0] free_q;
  logic [SLOTS-1:0] free_d;
  logic [GROUPS-1:0] summary_q;
  logic [GROUPS-1:0] summary_d;
  logic [GROUPS-1:0] summary_pick_d;
  logic [GROUPS-1:0] summary_fire;
  logic [GROUPS-1:0] summary_hold;
  logic claimed_q;
  logic [SLOT_BITS:0] count_q;
  logic [SLOT_BITS:0] count_d;
  logic [SLOT_BITS:0] count_fire;
  logic [SLOT_BITS:0] count_hold;
  logic no_free_q;
  logic no_free_d;
  logic claimed_free_q;

  logic [GROUPS-1:0][WIDTH-1:0] group_words;
  logic [GROUPS-1:0] several_plain;
  logic [GROUPS-1:0] several_depart;

  logic [GROUPS-1:0] group_plain;
  logic [GROUPS-1:0] group_plain_d;
  logic [GROUPS-1:0] group_plain_fire;
  logic [GROUPS-1:0] group_plain_hold;
  logic [WIDTH-1:0] word_plain;
  logic [WIDTH-1:0] bit_plain;
  logic [SLOT_BITS-1:0] slot_plain;

  logic [GROUPS-1:0] group_depart;
  logic [GROUPS-1:0] group_depart_d;
  logic [GROUPS-1:0] group_depart_fire;
  logic [GROUPS-1:0] group_depart_hold;
  logic depart_in_group_d;
  logic depart_in_group_fire;
  logic depart_in_group_hold;
  logic [WIDTH-1:0] word_depart;
  logic depart_in_group;
  logic [WIDTH-1:0] word_depart_all;
  logic [WIDTH-1:0] bit_depart;
  logic [SLOT_BITS-1:0] slot_depart;

  logic depart_fire;
  logic alloc_take;
  logic take_fire;
  logic take_hold;
  logic [GROUPS-1:0] group_pick;
  logic [WIDTH-1:0] bit_pick;
  logic [GROUPS-1:0] take_group;
  logic [GROUPS-1:0] set_group;
  logic [GROUPS-1:0] claim_group;
  logic [WIDTH-1:0] claim_bit;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_words[g] = free_q[g * WIDTH +: WIDTH];
      several_plain[g] = several_ones(group_words[g]);
    end
  end

  // group picks for the next cycle
  // The picks ignore a channel write, which keeps the write's parity check off this path.
  // Writes come only in idle, done and the first cycle of close, at least two cycles before
  // any allocation, and we find nothing in the cycle after a write.
  assign group_plain_fire = lowest_one(summary_fire);
  assign group_plain_hold = lowest_one(summary_hold);
  assign group_depart_fire = lowest_one(summary_fire | depart_group_next_fire);
  assign group_depart_hold = lowest_one(summary_hold | depart_group_next_hold);
  assign depart_in_group_fire = |(group_depart_fire & depart_group_next_fire);
  assign depart_in_group_hold = |(group_depart_hold & depart_group_next_hold);

  // select by this cycle's transfer
  assign group_plain_d = depart_fire ? group_plain_fire : group_plain_hold;
  assign group_depart_d = depart_fire ? group_depart_fire : group_depart_hold;
  assign depart_in_group_d = depart_fire ? depart_in_group_fire : depart_in_group_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_plain <= 16'h0001;
      group_depart <= 16'h0001;
      depart_in_group <= 1'b0;
    end else begin
      group_plain <= group_plain_d;
      group_depart <= group_depart_d;
      depart_in_group <= depart_in_group_d;
    end
  end

  // find over the map

  always_comb begin
    word_plain = '0;
    for (int g = 0; g < GROUPS; g++) begin
      word_plain = word_plain | (group_words[g] & {WIDTH{group_plain[g]}});
    end
  end

  assign bit_plain = lowest_one(word_plain);
  assign slot_plain = {index_of(group_plain), index_of(bit_plain)};

  // find over the map plus the departing slot

  always_comb begin
    word_depart = '0;
    for (int g = 0; g < GROUPS; g++) begin
      word_depart = word_depart | (group_words[g] & {WIDTH{group_depart[g]}});
    end
  end

  assign word_depart_all = word_depart | (depart_bit & {WIDTH{depart_in_group}});
  assign bit_depart = lowest_one(word_depart_all);
  assign slot_depart = {index_of(group_depart), index_of(bit_depart)};

  // late select by the exchange's ready
  assign depart_fire = depart_valid & depart_ready;
  assign group_pick = depart_fire ? group_depart : group_plain;
  assign bit_pick = depart_fire ? bit_depart : bit_plain;
  assign alloc_slot = depart_fire ? slot_depart : slot_plain;
  assign alloc_found = (depart_fire | (|summary_q)) & !claimed_q;
  assign alloc_take = alloc_valid & alloc_found;

  // A departing slot is still marked occupied, so its group holds one more free slot
  // than the map shows.
  assign several_depart = (summary_q & depart_group) | (several_plain & ~depart_group);

  assign take_group = group_pick & {GROUPS{alloc_take}};
  assign set_group = depart_group & {GROUPS{depart_fire}};
  assign claim_group = decode16(channel_slot[7:4]) & {GROUPS{channel_claim}};
  assign claim_bit = decode16(channel_slot[3:0]);

  // next summary with and without a transfer
  // With a transfer the arrival always gets a slot, from the pick that counts the departing one.
  assign take_fire = alloc_valid & !claimed_q;
  assign take_hold = alloc_valid & (|summary_q) & !claimed_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (take_fire & group_depart[g]) begin
        summary_fire[g] = several_depart[g];
      end else begin
        summary_fire[g] = summary_q[g] | depart_group[g];
      end
      if (take_hold & group_plain[g]) begin
        summary_hold[g] = several_plain[g];
      end else begin
        summary_hold[g] = summary_q[g];
      end
    end
  end

  assign summary_pick_d = depart_fire ? summary_fire : summary_hold;

  // next map and summary
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < WIDTH; b++) begin
        free_d[g * WIDTH + b] = (free_q[g * WIDTH + b] | (set_group[g] & depart_bit[b]))
                              & ~(take_group[g] & bit_pick[b])
                              & ~(claim_group[g] & claim_bit[b]);
      end
      if (claim_group[g]) begin
        summary_d[g] = |(group_words[g] & ~claim_bit);
      end else begin
        summary_d[g] = summary_pick_d[g];
      end
    end
  end

  // free count with and without a transfer
  // A channel write takes a free slot one cycle late in the count, which keeps the slot
  // lookup off this path. Writes happen only in idle and done, where nobody reads the count.
  always_comb begin
    count_fire = count_q + 1'b1;
    count_hold = count_q;
    if (take_fire) begin
      count_fire = count_fire - 1'b1;
    end
    if (take_hold) begin
      count_hold = count_hold - 1'b1;
    end
    if (claimed_free_q) begin
      count_fire = count_fire - 1'b1;
      count_hold = count_hold - 1'b1;
    end
  end

  assign count_d = depart_fire ? count_fire : count_hold;
  assign no_free_d = depart_fire ? (count_fire == '0) : (count_hold == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      summary_q <= '1;
      count_q <= (SLOT_BITS + 1)'(SLOTS);
      no_free_q <= 1'b0;
      claimed_free_q <= 1'b0;
      claimed_q <= 1'b0;
    end else begin
      claimed_free_q <= channel_claim & channel_free;
      claimed_q <= channel_claim;
      free_q <= free_d;
      summary_q <= summary_d;
      count_q <= count_d;
      no_free_q <= no_free_d;
    end
  end

  // lookups
  assign channel_free = free_q[channel_slot];
  assign scatter_free = free_q[scatter_slot];

  assign free_map = free_q;
  assign free_count = count_q;
  assign no_free_slot = no_free_q;

endmodule
