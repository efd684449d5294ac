module rob_slot_alloc (
  input  logic       clk,
  input  logic       rst_n,

  output logic       slot_a_valid,
  output logic       slot_b_valid,
  output logic [7:0] slot_a,
  output logic [7:0] slot_b,

  input  logic       use_a,
  input  logic       use_b,
  input  logic       free0_valid,
  input  logic [7:0] free0_slot,
  input  logic       free1_valid,
  input  logic [7:0] free1_slot,

  input  logic       record_write,
  input  logic [7:0] record_slot,

  output logic [8:0] used_slots
);

  logic [255:0] free_map;
  logic         parity;
  logic [1:0]   pair_valid [2];
  logic [1:0][1:0][7:0] pair_slot;
  logic [1:0]   carried;
  logic [1:0]   spare_valid;
  logic [7:0]   spare_slot [2];

  logic         refill;
  logic [1:0]   used;
  logic [1:0]   offer_valid;
  logic [1:0]   leftover;
  logic [5:0]   known_valid;
  logic [5:0][7:0] known_slot;
  logic [5:0]   known_first;
  logic [5:0]   known_second;
  logic         known_one;
  logic         known_two;
  logic [7:0]   first_slot;
  logic [7:0]   second_slot;
  logic         carry_a;
  logic         carry_b;
  logic         fill_first;
  logic         fill_second;
  logic [1:0]   spare_left;
  logic [1:0]   free_left;
  logic [1:0]   free_spill;
  logic [1:0]   spare_free;
  logic [1:0]   spare_free_from;
  logic [1:0]   spare_busy;
  logic [8:0]   lowest;
  logic [8:0]   highest;
  logic         take_low;
  logic         take_high;
  logic [7:0]   high_slot;
  logic [255:0] taken_map;
  logic [255:0] freed_map;

  // lowest and highest set bit as binary trees, {found, index}
  function automatic logic [8:0] find_free(input logic [255:0] map, input logic prefer_high);
    logic [255:0] found;
    logic [7:0]   index [256];
    found = map;
    for (int i = 0; i < 256; i++) begin
      index[i] = '0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        if (prefer_high ? found[2*i+1] : !found[2*i]) begin
          index[i]        = index[2*i+1];
          index[i][level] = 1'b1;
        end else begin
          index[i] = index[2*i];
        end
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // The loop uses the pair of its cycle parity while the other pair is refilled. A place carried over from the
  // other pair may have been taken by the loop in the previous cycle, so that cycle's use masks it.
  assign refill       = ~parity;
  assign used         = {use_b, use_a};
  assign offer_valid  = pair_valid[parity] & ~(carried & used);
  assign slot_a_valid = offer_valid[0];
  assign slot_b_valid = offer_valid[1];
  assign slot_a       = pair_slot[parity][0];
  assign slot_b       = pair_slot[parity][1];

  // Known free slots, in order of preference: the refilled pair's own, this cycle's frees, the spares. A free
  // that the refill leaves therefore finds the spares untouched, and it goes to the map only when both are held.
  assign leftover    = pair_valid[refill] & ~used;
  assign known_valid = {spare_valid[1], spare_valid[0], free1_valid, free0_valid, leftover[1], leftover[0]};
  assign known_slot  = {spare_slot[1], spare_slot[0], free1_slot, free0_slot, pair_slot[refill][1], pair_slot[refill][0]};

  always_comb begin
    known_first  = '0;
    known_second = '0;
    for (int i = 0; i < 6; i++) begin
      if (known_valid[i] && known_first == '0) begin
        known_first[i] = 1'b1;
      end else if (known_valid[i] && known_second == '0) begin
        known_second[i] = 1'b1;
      end
    end

    first_slot  = '0;
    second_slot = '0;
    for (int i = 0; i < 6; i++) begin
      first_slot  = first_slot | (known_slot[i] & {8{known_first[i]}});
      second_slot = second_slot | (known_slot[i] & {8{known_second[i]}});
    end
  end

  assign known_one = |known_first;
  assign known_two = |known_second;

  // Short of two known slots, the refilled pair carries over the offered pair's slots in their own places, so that
  // every free slot is offered in every cycle. With one to spare, b goes first, because an append takes a.
  assign carry_b = ~known_two & offer_valid[1];
  assign carry_a = ~known_two & offer_valid[0] & ~(known_one & offer_valid[1]);

  assign fill_first  = carry_a | known_one;
  assign fill_second = carry_b | known_two | (known_one & carry_a);

  // spares and frees that the refill leaves
  assign spare_left = spare_valid & ~known_first[5:4] & ~known_second[5:4];
  assign free_left  = {free1_valid, free0_valid} & ~known_first[3:2] & ~known_second[3:2];

  always_comb begin
    spare_free      = '0;
    spare_free_from = '0;
    free_spill      = free_left;
    for (int k = 0; k < 2; k++) begin
      if (!spare_valid[k] && free_spill[0]) begin
        spare_free[k]      = 1'b1;
        spare_free_from[k] = 1'b0;
        free_spill[0]      = 1'b0;
      end else if (!spare_valid[k] && free_spill[1]) begin
        spare_free[k]      = 1'b1;
        spare_free_from[k] = 1'b1;
        free_spill[1]      = 1'b0;
      end
    end
  end

  assign spare_busy = spare_left | spare_free;

  // spares are taken from the map one cycle ahead, so the search has a cycle of its own
  assign lowest    = find_free(free_map, 1'b0);
  assign highest   = find_free(free_map, 1'b1);
  assign take_low  = ~spare_busy[0] & lowest[8];
  assign take_high = ~spare_busy[1] & (take_low ? lowest[7:0] != highest[7:0] : highest[8]);
  assign high_slot = take_low ? highest[7:0] : lowest[7:0];

  always_comb begin
    taken_map = '0;
    freed_map = '0;
    if (take_low) begin
      taken_map[lowest[7:0]] = 1'b1;
    end
    if (take_high) begin
      taken_map[high_slot] = 1'b1;
    end
    if (free_spill[0]) begin
      freed_map[free0_slot] = 1'b1;
    end
    if (free_spill[1]) begin
      freed_map[free1_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map      <= '1;
      parity        <= 1'b0;
      pair_valid[0] <= '0;
      pair_valid[1] <= '0;
      carried       <= '0;
      spare_valid   <= '0;
      used_slots    <= '0;
    end else begin
      free_map              <= (free_map & ~taken_map) | freed_map;
      parity                <= ~parity;
      pair_valid[parity]    <= offer_valid & ~{carry_b, carry_a};
      pair_valid[refill][0] <= fill_first;
      pair_valid[refill][1] <= fill_second;
      carried               <= {carry_b, carry_a};
      spare_valid           <= spare_busy | {take_high, take_low};
      used_slots            <= used_slots + 9'(use_a) + 9'(use_b) - 9'(free0_valid) - 9'(free1_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_first) begin
      pair_slot[refill][0] <= carry_a ? pair_slot[parity][0] : first_slot;
    end
    if (fill_second) begin
      pair_slot[refill][1] <= carry_b ? pair_slot[parity][1] : (known_two ? second_slot : first_slot);
    end
    if (take_low) begin
      spare_slot[0] <= lowest[7:0];
    end else if (spare_free[0]) begin
      spare_slot[0] <= spare_free_from[0] ? free1_slot : free0_slot;
    end
    if (take_high) begin
      spare_slot[1] <= high_slot;
    end else if (spare_free[1]) begin
      spare_slot[1] <= spare_free_from[1] ? free1_slot : free0_slot;
    end
  end

  // slot accounting
  logic [9:0] held_count;
  logic       record_in_pair;
  logic [1:0] free_held;

  assign held_count = 10'(pair_valid[0][0]) + 10'(pair_valid[0][1]) + 10'(pair_valid[1][0])
                    + 10'(pair_valid[1][1]) + 10'(spare_valid[0]) + 10'(spare_valid[1]);

  always_comb begin
    record_in_pair = 1'b0;
    free_held      = '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        record_in_pair = record_in_pair | (pair_valid[p][k] & (pair_slot[p][k] == record_slot));
        free_held[0]   = free_held[0] | (pair_valid[p][k] & (pair_slot[p][k] == free0_slot));
        free_held[1]   = free_held[1] | (pair_valid[p][k] & (pair_slot[p][k] == free1_slot));
      end
      record_in_pair = record_in_pair | (spare_valid[p] & (spare_slot[p] == record_slot));
      free_held[0]   = free_held[0] | (spare_valid[p] & (spare_slot[p] == free0_slot));
      free_held[1]   = free_held[1] | (spare_valid[p] & (spare_slot[p] == free1_slot));
    end
  end

  // a random power-up state is no reset, so the checks wait for the first one
  logic       checks_armed = 1'b0;
  logic [1:0] checks_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed   <= 1'b1;
      checks_settled <= '0;
    end else begin
      checks_settled <= {checks_settled[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (10'($countones(free_map)) + held_count + 10'(used_slots) == 10'd256)
        else $error("free plus used slots is not 256");
      assert (!free0_valid || !(free_map[free0_slot] || free_held[0]))
        else $error("slot %0d freed twice", free0_slot);
      assert (!free1_valid || !(free_map[free1_slot] || free_held[1]))
        else $error("slot %0d freed twice", free1_slot);
      assert (!(free0_valid && free1_valid && free0_slot == free1_slot))
        else $error("slot %0d freed twice", free0_slot);
      assert (!record_write || !(free_map[record_slot] || record_in_pair))
        else $error("record write to free slot %0d", record_slot);
    end
    if (rst_n && checks_armed && checks_settled[1]) begin
      assert (&offer_valid || (free_map == '0 && spare_valid == '0 && leftover == '0))
        else $error("slot offered short of two while another is free");
    end
  end

endmodule
