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
  logic [7:0]   pair_slot [2][2];

  logic [15:0]  group_any;
  logic [15:0]  low_group_bits;
  logic [15:0]  high_group_bits;
  logic [3:0]   low_group;
  logic [3:0]   high_group;
  logic [3:0]   low_bit;
  logic [3:0]   high_bit;
  logic [7:0]   lowest;
  logic [7:0]   highest;
  logic         map_any;
  logic         map_two;

  logic         refill;
  logic         need_first;
  logic         need_second;
  logic         fill_first;
  logic         fill_second;
  logic [7:0]   first_slot;
  logic [7:0]   second_slot;
  logic [255:0] taken_map;
  logic [255:0] freed_map;

  // the loop uses the pair of its cycle parity while the other pair is refilled
  assign refill       = ~parity;
  assign slot_a_valid = pair_valid[parity][0];
  assign slot_b_valid = pair_valid[parity][1];
  assign slot_a       = pair_slot[parity][0];
  assign slot_b       = pair_slot[parity][1];

  // lowest and highest free slot, in two levels of sixteen
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[16*g +: 16];
    end

    low_group  = '0;
    high_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        low_group = 4'(g);
      end
    end
    for (int g = 0; g < 16; g++) begin
      if (group_any[g]) begin
        high_group = 4'(g);
      end
    end

    low_group_bits  = free_map[16*low_group +: 16];
    high_group_bits = free_map[16*high_group +: 16];

    low_bit  = '0;
    high_bit = '0;
    for (int b = 15; b >= 0; b--) begin
      if (low_group_bits[b]) begin
        low_bit = 4'(b);
      end
    end
    for (int b = 0; b < 16; b++) begin
      if (high_group_bits[b]) begin
        high_bit = 4'(b);
      end
    end
  end

  assign lowest  = {low_group, low_bit};
  assign highest = {high_group, high_bit};
  assign map_any = |group_any;
  assign map_two = map_any & (lowest != highest);

  // refill of the pair used in the previous cycle
  assign need_first  = ~pair_valid[refill][0] | use_a;
  assign need_second = ~pair_valid[refill][1] | use_b;
  assign fill_first  = need_first & map_any;
  assign fill_second = need_second & (need_first ? map_two : map_any);
  assign first_slot  = lowest;
  assign second_slot = need_first ? highest : lowest;

  always_comb begin
    taken_map = '0;
    freed_map = '0;
    if (fill_first) begin
      taken_map[first_slot] = 1'b1;
    end
    if (fill_second) begin
      taken_map[second_slot] = 1'b1;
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
      free_map   <= '1;
      parity     <= 1'b0;
      pair_valid <= '{default: '0};
      used_slots <= '0;
    end else begin
      free_map                 <= (free_map & ~taken_map) | freed_map;
      parity                   <= ~parity;
      pair_valid[refill][0]    <= fill_first | (pair_valid[refill][0] & ~use_a);
      pair_valid[refill][1]    <= fill_second | (pair_valid[refill][1] & ~use_b);
      used_slots               <= used_slots + 9'(use_a) + 9'(use_b) - 9'(free0_valid) - 9'(free1_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_first) begin
      pair_slot[refill][0] <= first_slot;
    end
    if (fill_second) begin
      pair_slot[refill][1] <= second_slot;
    end
  end

  // slot accounting
  logic [9:0] free_count;
  logic       record_in_pair;

  assign free_count = 10'($countones(free_map)) + 10'(pair_valid[0][0]) + 10'(pair_valid[0][1])
                    + 10'(pair_valid[1][0]) + 10'(pair_valid[1][1]);

  always_comb begin
    record_in_pair = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        record_in_pair = record_in_pair | (pair_valid[p][k] & (pair_slot[p][k] == record_slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (free_count + 10'(used_slots) == 10'd256)
        else $error("free plus used slots is %0d", free_count + 10'(used_slots));
      assert (!free0_valid || !free_map[free0_slot])
        else $error("slot %0d freed twice", free0_slot);
      assert (!free1_valid || !free_map[free1_slot])
        else $error("slot %0d freed twice", free1_slot);
      assert (!record_write || !(free_map[record_slot] || record_in_pair))
        else $error("record write to free slot %0d", record_slot);
    end
  end

endmodule
