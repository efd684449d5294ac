module rob_slice_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        in_valid,
  input  logic        in_op,
  input  logic [95:0] in_hdr,
  input  logic [8:0]  in_local,
  input  logic [15:0] in_init_seq,
  output logic        in_credit,

  input  logic [3:0]  bank_busy,
  output logic        issue_valid,
  output logic [8:0]  issue_local,

  output logic        op_valid,
  output logic [2:0]  op_index,
  output logic        op_reset,
  output logic [8:0]  op_local,
  output logic [15:0] op_seq,
  output logic [15:0] op_init_seq,
  output logic [7:0]  op_older,

  input  logic        stage_done,
  input  logic        stage_cancel,
  input  logic [1:0]  stage_reason,
  input  logic [2:0]  stage_index,
  output logic [95:0] stage_hdr,

  input  logic        owner_end,
  input  logic [8:0]  owner_end_local,
  input  logic        owner_wb,
  input  logic [8:0]  owner_wb_local,
  input  logic        owner_loop,
  input  logic [8:0]  owner_loop_local,
  input  logic        release_place,
  input  logic        engine_free,

  output logic        empty
);

  localparam int PLACES = 8;

  localparam logic [1:0] REASON_OWNER   = 2'd1;
  localparam logic [1:0] REASON_RELEASE = 2'd2;
  localparam logic [1:0] REASON_ENGINE  = 2'd3;

  logic        input_valid;
  logic        input_reset;
  logic [95:0] input_hdr;
  logic [8:0]  input_local;
  logic [15:0] input_init;

  logic [PLACES-1:0] valid;
  logic [PLACES-1:0] issued;
  logic [PLACES-1:0] held_owner;
  logic [PLACES-1:0] held_release;
  logic [PLACES-1:0] held_engine;
  logic [PLACES-1:0] kind_reset;
  logic [PLACES-1:0][8:0]  place_local;
  logic [PLACES-1:0][15:0] place_init;
  logic [95:0]       place_hdr [PLACES];
  logic [PLACES-1:0][PLACES-1:0] older;
  logic [PLACES-1:0] older_same_peer [PLACES];

  logic [PLACES-1:0] waiting;
  logic [PLACES-1:0] blocking;
  logic [PLACES-1:0] candidate;
  logic [PLACES-1:0] pick;
  logic              queue_issue;
  logic              bypass_issue;
  logic [PLACES-1:0] free_place;
  logic [PLACES-1:0] allocate;
  logic [2:0]        allocate_index;
  logic [2:0]        pick_index;
  logic [8:0]        pick_local;
  logic              pick_reset;
  logic [15:0]       pick_seq;
  logic [15:0]       pick_init;
  logic [PLACES-1:0] retire;
  logic [PLACES-1:0] cancel;
  logic [PLACES-1:0] same_as_input;
  logic [PLACES-1:0] owner_wb_match;
  logic [PLACES-1:0] owner_loop_match;
  logic [PLACES-1:0] owner_end_match;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_reset <= in_op;
    input_hdr   <= in_hdr;
    input_local <= in_local;
    input_init  <= in_init_seq;
  end

  // issue choice
  always_comb begin
    // an op whose cancel shows now still blocks the younger ops of its peer, or they would issue
    // beside it and be cancelled in turn
    for (int i = 0; i < PLACES; i++) begin
      waiting[i]  = valid[i] & ~issued[i];
      blocking[i] = waiting[i] | (stage_cancel & (stage_index == 3'(i)));
    end

    for (int i = 0; i < PLACES; i++) begin
      candidate[i] = enable & waiting[i] & ~held_owner[i] & ~held_release[i] & ~held_engine[i]
                   & ~bank_busy[place_local[i][1:0]] & ~|(older_same_peer[i] & blocking);
    end

    for (int i = 0; i < PLACES; i++) begin
      pick[i] = candidate[i] & ~|(older[i] & candidate);
    end
  end

  assign queue_issue  = |candidate;
  assign bypass_issue = enable & input_valid & ~|waiting & ~bank_busy[input_local[1:0]];
  assign issue_valid  = queue_issue | bypass_issue;

  always_comb begin
    pick_index = '0;
    pick_local = '0;
    pick_reset = 1'b0;
    pick_seq   = '0;
    pick_init  = '0;
    for (int i = 0; i < PLACES; i++) begin
      pick_index = pick_index | ({3{pick[i]}} & 3'(i));
      pick_local = pick_local | ({9{pick[i]}} & place_local[i]);
      pick_reset = pick_reset | (pick[i] & kind_reset[i]);
      pick_seq   = pick_seq | ({16{pick[i]}} & place_hdr[i][79:64]);
      pick_init  = pick_init | ({16{pick[i]}} & place_init[i]);
    end
  end

  assign issue_local = queue_issue ? pick_local : input_local;

  // place for the op in the input register
  assign free_place = ~valid;

  always_comb begin
    allocate       = '0;
    allocate_index = '0;
    for (int i = PLACES - 1; i >= 0; i--) begin
      if (free_place[i]) begin
        allocate       = '0;
        allocate[i]    = input_valid;
        allocate_index = 3'(i);
      end
    end
  end

  // loop stage op
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_index    <= queue_issue ? pick_index : allocate_index;
    op_reset    <= queue_issue ? pick_reset : input_reset;
    op_local    <= issue_local;
    op_seq      <= queue_issue ? pick_seq : input_hdr[79:64];
    op_init_seq <= queue_issue ? pick_init : input_init;
  end

  // outcome of the loop
  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      retire[i]        = stage_done & (stage_index == 3'(i));
      cancel[i]        = stage_cancel & (stage_index == 3'(i));
      same_as_input[i] = valid[i] & ~retire[i] & (place_local[i] == input_local);
      owner_wb_match[i]   = owner_wb & (place_local[i] == owner_wb_local);
      owner_loop_match[i] = owner_loop & (place_local[i] == owner_loop_local);
      owner_end_match[i]  = owner_end & (place_local[i] == owner_end_local);
    end
  end

  assign stage_hdr = place_hdr[stage_index];
  assign op_older  = older_same_peer[op_index];

  // place state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid        <= '0;
      issued       <= '0;
      held_owner   <= '0;
      held_release <= '0;
      held_engine  <= '0;
      for (int i = 0; i < PLACES; i++) begin
        older[i]           <= '0;
        older_same_peer[i] <= '0;
      end
    end else begin
      for (int i = 0; i < PLACES; i++) begin
        if (allocate[i]) begin
          valid[i]           <= 1'b1;
          issued[i]          <= bypass_issue;
          held_owner[i]      <= 1'b0;
          held_release[i]    <= 1'b0;
          held_engine[i]     <= 1'b0;
          older[i]           <= valid & ~retire;
          older_same_peer[i] <= same_as_input;
        end else begin
          if (retire[i]) begin
            valid[i] <= 1'b0;
          end

          if (cancel[i]) begin
            issued[i] <= 1'b0;
          end else if (pick[i]) begin
            issued[i] <= 1'b1;
          end

          // a held op goes again as soon as its owner's write-back takes the bank, so that it reaches
          // the loop right behind it, and an op cancelled while that write-back is on its way is not
          // held at all; a requeue cancels it once more
          if (cancel[i] & (stage_reason == REASON_OWNER) & ~owner_wb_match[i] & ~owner_loop_match[i]) begin
            held_owner[i] <= 1'b1;
          end else if (owner_wb_match[i] | owner_end_match[i]) begin
            held_owner[i] <= 1'b0;
          end

          if (cancel[i] & (stage_reason == REASON_RELEASE)) begin
            held_release[i] <= 1'b1;
          end else if (release_place) begin
            held_release[i] <= 1'b0;
          end

          if (cancel[i] & (stage_reason == REASON_ENGINE)) begin
            held_engine[i] <= 1'b1;
          end else if (engine_free) begin
            held_engine[i] <= 1'b0;
          end

          older[i]           <= older[i] & ~retire;
          older_same_peer[i] <= older_same_peer[i] & ~retire;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PLACES; i++) begin
      if (allocate[i]) begin
        kind_reset[i]  <= input_reset;
        place_local[i] <= input_local;
        place_init[i]  <= input_init;
        place_hdr[i]   <= input_hdr;
      end
    end
  end

  // one credit per retired op
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= stage_done;
    end
  end

  assign empty = ~|valid & ~input_valid;

endmodule
