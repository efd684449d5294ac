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
  logic [1:0]   spare_valid;
  logic [7:0]   spare_slot [2];

  logic         refill;
  logic         need_first;
  logic         need_second;
  logic         fill_first;
  logic         fill_second;
  logic         first_from;
  logic         second_from;
  logic [1:0]   spare_used;
  logic [1:0]   spare_left;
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

  // the loop uses the pair of its cycle parity while the other pair is refilled
  assign refill       = ~parity;
  assign slot_a_valid = pair_valid[parity][0];
  assign slot_b_valid = pair_valid[parity][1];
  assign slot_a       = pair_slot[parity][0];
  assign slot_b       = pair_slot[parity][1];

  // refill of the pair used in the previous cycle from two spare slots
  assign need_first  = ~pair_valid[refill][0] | use_a;
  assign need_second = ~pair_valid[refill][1] | use_b;
  assign fill_first  = need_first & (|spare_valid);
  assign first_from  = ~spare_valid[0];
  assign fill_second = need_second & (need_first ? &spare_valid : |spare_valid);
  assign second_from = need_first | ~spare_valid[0];
  assign spare_used  = ({first_from, ~first_from} & {2{fill_first}}) | ({second_from, ~second_from} & {2{fill_second}});
  assign spare_left  = spare_valid & ~spare_used;

  // spares are taken from the map one cycle ahead, so the search has a cycle of its own
  assign lowest    = find_free(free_map, 1'b0);
  assign highest   = find_free(free_map, 1'b1);
  assign take_low  = ~spare_left[0] & lowest[8];
  assign take_high = ~spare_left[1] & (take_low ? lowest[7:0] != highest[7:0] : highest[8]);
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
    if (free0_valid) begin
      freed_map[free0_slot] = 1'b1;
    end
    if (free1_valid) begin
      freed_map[free1_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map    <= '1;
      parity      <= 1'b0;
      pair_valid[0] <= '0;
      pair_valid[1] <= '0;
      spare_valid <= '0;
      used_slots  <= '0;
    end else begin
      free_map              <= (free_map & ~taken_map) | freed_map;
      parity                <= ~parity;
      pair_valid[refill][0] <= fill_first | (pair_valid[refill][0] & ~use_a);
      pair_valid[refill][1] <= fill_second | (pair_valid[refill][1] & ~use_b);
      spare_valid[0]        <= spare_left[0] | take_low;
      spare_valid[1]        <= spare_left[1] | take_high;
      used_slots            <= used_slots + 9'(use_a) + 9'(use_b) - 9'(free0_valid) - 9'(free1_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_first) begin
      pair_slot[refill][0] <= spare_slot[first_from];
    end
    if (fill_second) begin
      pair_slot[refill][1] <= spare_slot[second_from];
    end
    if (take_low) begin
      spare_slot[0] <= lowest[7:0];
    end
    if (take_high) begin
      spare_slot[1] <= high_slot;
    end
  end

  // slot accounting
  logic [9:0] held_count;
  logic       record_in_pair;

  assign held_count = 10'(pair_valid[0][0]) + 10'(pair_valid[0][1]) + 10'(pair_valid[1][0])
                    + 10'(pair_valid[1][1]) + 10'(spare_valid[0]) + 10'(spare_valid[1]);

  always_comb begin
    record_in_pair = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        record_in_pair = record_in_pair | (pair_valid[p][k] & (pair_slot[p][k] == record_slot));
      end
      record_in_pair = record_in_pair | (spare_valid[p] & (spare_slot[p] == record_slot));
    end
  end

  // a random power-up state is no reset, so the checks wait for the first one
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (10'($countones(free_map)) + held_count + 10'(used_slots) == 10'd256)
        else $error("free plus used slots is not 256");
      assert (!free0_valid || !free_map[free0_slot])
        else $error("slot %0d freed twice", free0_slot);
      assert (!free1_valid || !free_map[free1_slot])
        else $error("slot %0d freed twice", free1_slot);
      assert (!record_write || !(free_map[record_slot] || record_in_pair))
        else $error("record write to free slot %0d", record_slot);
    end
  end

endmodule
