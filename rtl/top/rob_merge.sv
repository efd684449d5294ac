module rob_merge (
  input  logic        clk,
  input  logic        reset,
  input  logic        slice_reset,

  input  logic [3:0]  slice_valid,
  input  logic [95:0] slice_hdr [4],
  output logic [3:0]  out_credit,

  input  logic        bypass_valid,
  input  logic [95:0] bypass_hdr,
  output logic        bypass_take,

  output logic        rel0_valid,
  output logic [95:0] rel0_hdr,
  input  logic        rel0_ready,
  output logic        rel1_valid,
  output logic [95:0] rel1_hdr,
  input  logic        rel1_ready,

  output logic        slices_quiet
);

  localparam int DEPTH = 5;

  logic [3:0][DEPTH-1:0][95:0] queue_entry;
  logic [2:0]  queue_count [4];
  logic [2:0]  write_pointer [4];
  logic [2:0]  read_pointer [4];

  logic [4:0]  source_valid;
  logic [95:0] source_hdr [5];

  logic [1:0]  lane_ready;
  logic [1:0]  out_valid;
  logic [1:0][95:0] out_hdr;
  logic [1:0][4:0]  out_source;
  logic [1:0]  skid_valid;
  logic [1:0][95:0] skid_hdr;
  logic [1:0][4:0]  skid_source;
  logic [4:0]  on_lane [2];
  logic [1:0]  lane_load;

  logic [4:0]  priority_mask;
  logic [4:0]  allowed [2];
  logic [4:0]  first_pick;
  logic        first_only [2];
  logic [4:0]  second_after_lane0;
  logic [4:0]  second_after_lane1;
  logic        first_to_lane1;
  logic [4:0]  grant [2];
  logic [4:0]  last_grant;
  logic [4:0]  pop;
  logic [1:0]  push;
  logic [95:0] push_hdr [2];

  function automatic logic [4:0] round_robin_first(input logic [4:0] request, input logic [4:0] mask);
    logic [4:0] upper;
    upper = request & mask;
    if (upper != 5'd0) begin
      round_robin_first = upper & (~upper + 5'd1);
    end else begin
      round_robin_first = request & (~request + 5'd1);
    end
  endfunction

  // slice queues
  // They hold top-domain data, so a slice reset leaves them to drain and only a core reset clears them.
  for (genvar s = 0; s < 4; s++) begin : g_queue
    always_ff @(posedge clk) begin
      if (reset) begin
        queue_count[s]   <= 3'd0;
        write_pointer[s] <= 3'd0;
        read_pointer[s]  <= 3'd0;
      end else begin
        queue_count[s] <= queue_count[s] + 3'(slice_valid[s]) - 3'(pop[s]);
        if (slice_valid[s]) begin
          write_pointer[s] <= (write_pointer[s] == 3'(DEPTH - 1)) ? 3'd0 : write_pointer[s] + 3'd1;
        end
        if (pop[s]) begin
          read_pointer[s] <= (read_pointer[s] == 3'(DEPTH - 1)) ? 3'd0 : read_pointer[s] + 3'd1;
        end
      end
    end

    // the free entry at the write pointer samples the slice every cycle, which keeps out_valid off the data enables
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if ((write_pointer[s] == 3'(i)) && (queue_count[s] != 3'(DEPTH))) begin
          queue_entry[s][i] <= slice_hdr[s];
        end
      end
    end

    assign source_valid[s] = queue_count[s] != 3'd0;
    assign source_hdr[s]   = queue_entry[s][read_pointer[s]];
  end

  assign source_valid[4] = bypass_valid;
  assign source_hdr[4]   = bypass_hdr;

  // a source already on one lane may only follow itself on that lane
  for (genvar l = 0; l < 2; l++) begin : g_lane_state
    assign on_lane[l]    = ({5{out_valid[l]}} & out_source[l]) | ({5{skid_valid[l]}} & skid_source[l]);
    assign lane_ready[l] = !skid_valid[l];
  end

  assign allowed[0] = source_valid & ~on_lane[1] & {5{lane_ready[0]}};
  assign allowed[1] = source_valid & ~on_lane[0] & {5{lane_ready[1]}};

  // two grants in round-robin order
  // The first source takes lane 1 only when it must, or when that lets a lane-0-only source use lane 0.
  assign first_pick    = round_robin_first(allowed[0] | allowed[1], priority_mask);
  assign first_only[0] = (first_pick & allowed[1]) == 5'd0;
  assign first_only[1] = (first_pick & allowed[0]) == 5'd0;

  assign second_after_lane0 = round_robin_first(allowed[1] & ~first_pick, priority_mask);
  assign second_after_lane1 = round_robin_first(allowed[0] & ~first_pick, priority_mask);

  assign first_to_lane1 = first_only[1]
                        | (!first_only[0] & (second_after_lane0 == 5'd0) & (second_after_lane1 != 5'd0));

  assign grant[0]   = first_to_lane1 ? second_after_lane1 : first_pick;
  assign grant[1]   = first_to_lane1 ? first_pick : second_after_lane0;
  assign pop        = grant[0] | grant[1];
  assign last_grant = first_to_lane1 ? ((second_after_lane1 != 5'd0) ? second_after_lane1 : first_pick)
                                     : ((second_after_lane0 != 5'd0) ? second_after_lane0 : first_pick);

  assign bypass_take = pop[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= 5'b11111;
    end else if (last_grant != 5'd0) begin
      priority_mask <= ~((last_grant << 1) - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || slice_reset) begin
      out_credit <= 4'd0;
    end else begin
      out_credit <= pop[3:0];
    end
  end

  // lane registers at the north pins
  assign lane_load[0] = !out_valid[0] | rel0_ready;
  assign lane_load[1] = !out_valid[1] | rel1_ready;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    always_comb begin
      push_hdr[l] = 96'd0;
      for (int x = 0; x < 5; x++) begin
        if (grant[l][x]) begin
          push_hdr[l] = push_hdr[l] | source_hdr[x];
        end
      end
    end

    assign push[l] = |grant[l];

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid[l]  <= 1'b0;
        skid_valid[l] <= 1'b0;
      end else if (lane_load[l]) begin
        out_valid[l]  <= skid_valid[l] | push[l];
        skid_valid[l] <= 1'b0;
      end else if (push[l]) begin
        skid_valid[l] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_load[l]) begin
        out_hdr[l]    <= skid_valid[l] ? skid_hdr[l] : push_hdr[l];
        out_source[l] <= skid_valid[l] ? skid_source[l] : grant[l];
      end
      if (!skid_valid[l]) begin
        skid_hdr[l]    <= push_hdr[l];
        skid_source[l] <= grant[l];
      end
    end
  end

  assign rel0_valid = out_valid[0];
  assign rel0_hdr   = out_hdr[0];
  assign rel1_valid = out_valid[1];
  assign rel1_hdr   = out_hdr[1];

  always_comb begin
    slices_quiet = out_credit == 4'd0;
    for (int s = 0; s < 4; s++) begin
      slices_quiet = slices_quiet & (queue_count[s] == 3'd0);
    end
  end

endmodule
