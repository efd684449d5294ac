module rob_release (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            push,
  input  logic            push_flush,
  input  logic [8:0]      push_local,
  input  logic [10:0]     push_peer,
  input  logic [7:0]      push_head,
  input  logic [15:0]     push_expected,
  input  logic [7:0]      push_tail,
  input  logic [7:0]      push_count,
  input  logic [4:0]      pending_writes,
  input  logic            write_done,

  input  logic            wb_end,
  input  logic            wb_requeue,
  input  logic [7:0]      requeue_head,
  input  logic [15:0]     requeue_expected,
  input  logic [7:0]      requeue_tail,
  input  logic [7:0]      requeue_count,

  output logic [2:0]      queue_count,
  output logic [3:0]      owner_valid,
  output logic [3:0][8:0] owner_local,
  output logic            busy,

  input  logic            output_room,
  output logic            read_enable,
  output logic [6:0]      read_address,
  input  logic [63:0]     record_data,
  output logic [1:0]      match_read,
  input  logic [63:0]     match_data0,
  input  logic [63:0]     match_data1,

  output logic            push_out,
  output logic [95:0]     push_hdr,
  output logic            push_pending,
  output logic            free_valid,
  output logic [7:0]      free_slot,
  output logic            drop_flush,

  output logic            wb_request,
  output logic [8:0]      wb_local,
  output logic [7:0]      wb_count,
  output logic [15:0]     wb_expected,
  output logic [7:0]      wb_head,
  output logic [5:0]      wb_tag,
  output logic            wb_at_tail,
  input  logic            wb_grant
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    HAND_OVER
  } state_t;

  // release queue
  logic [1:0]      first;
  logic [1:0]      back;
  logic [1:0]      active;
  logic            active_valid;
  logic            active_ready;
  logic [3:0]      place_flush;
  logic [8:0]      place_local [4];
  logic [10:0]     place_peer [4];
  logic [7:0]      place_head [4];
  logic [15:0]     place_expected [4];
  logic [7:0]      place_tail [4];
  logic [7:0]      place_count [4];
  logic [4:0]      place_wait [4];
  logic [3:0]      place_valid;
  logic            pop;
  logic            leave;
  logic [1:0]      requeue_place;
  logic [1:0]      push_place;
  logic [1:0]      next_place;
  logic            next_ready;

  // engine
  state_t          state;
  logic            flush;
  logic [10:0]     peer;
  logic [7:0]      current;
  logic [7:0]      tail;
  logic [15:0]     expected;
  logic [7:0]      drained;
  logic [7:0]      left;
  logic            final_read;
  logic            in_flight;
  logic            stop_tag_valid;
  logic [8:0]      pass_local;
  logic [5:0]      pass_tag;
  logic            wb_busy;
  logic            wb_waiting;
  logic            wb_free;
  logic            wb_load;
  logic            wb_now;
  logic [8:0]      saved_local;
  logic [7:0]      saved_count;
  logic [15:0]     saved_expected;
  logic [7:0]      saved_head;
  logic [5:0]      saved_tag;
  logic            saved_at_tail;

  logic [31:0]     record;
  logic [15:0]     record_seq;
  logic [7:0]      record_next;
  logic [4:0]      record_flags;
  logic            current_is_tail;
  logic            take;
  logic            stop;
  logic            last;
  logic            reach_tail;
  logic            finish;
  logic            room;
  logic            start;
  logic            start_queued;
  logic            start_direct;
  logic            chain;
  logic            read_flush;
  logic [7:0]      read_slot;
  logic            record_unused;

  logic [7:0]      drained_next;
  logic [15:0]     expected_next;
  logic [7:0]      finish_count;
  logic [15:0]     finish_expected;
  logic [7:0]      finish_head;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      owner_valid[q] = place_valid[q] & ~place_flush[q];
      owner_local[q] = place_local[q];
    end
  end

  // the next place may run while the previous drain waits for its write-back, except a flush,
  // which frees its place at its end and so must be the oldest
  assign active_valid = place_valid[active];
  assign active_ready = active_valid & (~place_flush[active] | (active == first & ~wb_busy));

  assign next_place = active + 2'd1;
  assign next_ready = place_valid[next_place] & ~place_flush[next_place] & (place_wait[next_place] == 5'd0);

  // a requeue reuses the place of the drained peer; the back of the queue is kept in a register
  // so that the place enables are decoded from flops
  assign pop           = (wb_waiting && (wb_end || wb_requeue)) || (state == RUN && flush && finish);
  assign leave         = pop & ~wb_requeue;
  assign requeue_place = back;
  assign push_place    = back + 2'(wb_requeue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first       <= '0;
      back        <= '0;
      queue_count <= '0;
      place_valid <= '0;
    end else begin
      first       <= first + 2'(pop);
      back        <= back + 2'(push) + 2'(wb_requeue);
      queue_count <= queue_count + 3'(push) - 3'(leave);
      for (int q = 0; q < 4; q++) begin
        if ((wb_requeue && requeue_place == 2'(q)) || (push && push_place == 2'(q))) begin
          place_valid[q] <= 1'b1;
        end else if (pop && first == 2'(q)) begin
          place_valid[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_requeue) begin
      place_flush[requeue_place]    <= 1'b0;
      place_local[requeue_place]    <= place_local[first];
      place_peer[requeue_place]     <= place_peer[first];
      place_head[requeue_place]     <= requeue_head;
      place_expected[requeue_place] <= requeue_expected;
      place_tail[requeue_place]     <= requeue_tail;
      place_count[requeue_place]    <= requeue_count;
    end
    if (push) begin
      place_flush[push_place]    <= push_flush;
      place_local[push_place]    <= push_local;
      place_peer[push_place]     <= push_peer;
      place_head[push_place]     <= push_head;
      place_expected[push_place] <= push_expected;
      place_tail[push_place]     <= push_tail;
      place_count[push_place]    <= push_count;
    end
  end

  // an engine starts on a peer once the record writes queued before its hand-over are in the copies
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if ((wb_requeue && requeue_place == 2'(q)) || (push && push_place == 2'(q))) begin
        place_wait[q] <= pending_writes - 5'(write_done);
      end else if (place_wait[q] != 5'd0 && write_done) begin
        place_wait[q] <= place_wait[q] - 5'd1;
      end
    end
  end

  // record and match bits of the slot read last edge
  assign record          = current[0] ? record_data[63:32] : record_data[31:0];
  assign record_seq      = record[15:0];
  assign record_next     = record[23:16];
  assign record_flags    = record[28:24];
  assign record_unused   = ^record[31:29];
  assign current_is_tail = current == tail;
  assign take            = in_flight & ~current_is_tail & (flush | (record_seq == expected));
  assign stop            = in_flight & ~take;

  // a drain reads at most the count taken at the hand-over and so ends with the header before the
  // snapshot tail, without reading the reserved slot
  assign last            = in_flight & ~flush & final_read;
  assign reach_tail      = take & last;
  assign finish          = stop | reach_tail;
  assign room            = flush | output_room;

  // a pass reads its head in the cycle it starts, and the next drain starts in the last cycle of
  // this one, so passes follow each other without an idle cycle
  assign start_queued = (state == IDLE) & active_ready & (place_wait[active] == 5'd0) & (place_flush[active] | output_room);

  // with nothing queued, a drain handed over now starts at once from the hand-over itself; a record
  // write landing on this edge would be read old, so every queued write must already be in
  assign start_direct = (state == IDLE) & ~active_valid & push & ~push_flush & ~wb_requeue
                      & (pending_writes == 5'd0) & output_room;
  assign start        = start_queued | start_direct;
  assign chain = last & wb_free & next_ready & output_room;

  // next straight from the read data
  always_comb begin
    read_slot  = in_flight ? record_next : current;
    read_flush = flush;
    if (start_direct) begin
      read_slot  = push_head;
      read_flush = 1'b0;
    end else if (start) begin
      read_slot  = place_head[active];
      read_flush = place_flush[active];
    end else if (chain) begin
      read_slot  = place_head[next_place];
      read_flush = 1'b0;
    end
  end

  assign read_enable  = start | chain | ((state == RUN) & room & (flush | (left != 8'd0)));
  assign read_address = read_slot[7:1];
  assign match_read   = {2{read_enable & ~read_flush}} & {read_slot[0], ~read_slot[0]};

  assign push_out     = take & ~flush;
  assign push_hdr     = {record_flags, peer, record_seq, current[0] ? match_data1 : match_data0};
  assign push_pending = in_flight & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      active     <= '0;
      in_flight  <= 1'b0;
      free_valid <= 1'b0;
      drop_flush <= 1'b0;
      wb_busy    <= 1'b0;
      wb_waiting <= 1'b0;
    end else begin
      free_valid <= take | (flush & stop);
      drop_flush <= take & flush;
      if (start_direct) begin
        left       <= push_count - 8'd1;
        final_read <= push_count == 8'd1;
      end else if (start) begin
        left       <= place_count[active] - 8'd1;
        final_read <= place_count[active] == 8'd1;
      end else if (chain) begin
        left       <= place_count[next_place] - 8'd1;
        final_read <= place_count[next_place] == 8'd1;
      end else if (read_enable) begin
        left       <= left - 8'd1;
        final_read <= left == 8'd1;
      end

      case (state)
        IDLE: begin
          in_flight <= start;
          if (start) begin
            state <= RUN;
          end
        end

        RUN: begin
          in_flight <= chain | (read_enable & ~finish);
          if (finish && flush) begin
            state  <= IDLE;
            active <= active + 2'd1;
          end else if (finish && wb_free) begin
            active <= active + 2'd1;
            if (!chain) begin
              state <= IDLE;
            end
          end else if (finish) begin
            state <= HAND_OVER;
          end
        end

        HAND_OVER: begin
          if (wb_free) begin
            state  <= IDLE;
            active <= active + 2'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (wb_now) begin
        wb_busy    <= 1'b1;
        wb_waiting <= 1'b1;
      end else if (wb_load) begin
        wb_busy    <= 1'b1;
        wb_waiting <= 1'b0;
      end else if (wb_busy && !wb_waiting && wb_grant) begin
        wb_waiting <= 1'b1;
      end else if (wb_waiting && (wb_end || wb_requeue)) begin
        wb_waiting <= 1'b0;
        wb_busy    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= current;
    if (start_direct) begin
      flush      <= 1'b0;
      pass_local <= push_local;
      peer       <= push_peer;
      current    <= push_head;
      expected   <= push_expected;
      tail       <= push_tail;
      drained    <= '0;
    end else if (state == IDLE) begin
      flush      <= place_flush[active];
      pass_local <= place_local[active];
      peer       <= place_peer[active];
      current    <= place_head[active];
      expected   <= place_expected[active];
      tail       <= place_tail[active];
      drained    <= '0;
    end else if (chain) begin
      flush      <= 1'b0;
      pass_local <= place_local[next_place];
      peer       <= place_peer[next_place];
      current    <= place_head[next_place];
      expected   <= place_expected[next_place];
      tail       <= place_tail[next_place];
      drained    <= '0;
    end else if (state == RUN) begin
      if (take) begin
        current  <= finish_head;
        expected <= finish_expected;
        drained  <= finish_count;
      end
      if (finish) begin
        stop_tag_valid <= stop & ~current_is_tail;
        pass_tag       <= record_seq[5:0];
      end
    end
  end

  // write-back of the drain as a change to the entry, held while the next place runs; the previous
  // one may complete in the same cycle
  assign wb_free = ~wb_busy | (wb_waiting & (wb_end | wb_requeue));
  assign wb_load = wb_free & ~wb_now & (((state == RUN) & finish & ~flush) | (state == HAND_OVER));

  // the last read of a drain is known a cycle ahead, so its write-back takes the bank in the cycle of
  // the last header and reaches the loop one cycle after that header entered the output queue; the
  // request is made from flops only, because it selects the bank address ahead of the issue choice
  assign wb_now = ~wb_busy & last;

  // the sums are formed from flops, so take only selects them
  assign drained_next    = drained + 8'd1;
  assign expected_next   = expected + 16'd1;
  assign finish_count    = take ? drained_next : drained;
  assign finish_expected = take ? expected_next : expected;
  assign finish_head     = take ? record_next : current;

  always_ff @(posedge clk) begin
    if (wb_load && state == HAND_OVER) begin
      saved_local    <= pass_local;
      saved_count    <= drained;
      saved_expected <= expected;
      saved_head     <= current;
      saved_tag      <= pass_tag;
      saved_at_tail  <= ~stop_tag_valid;
    end else if (wb_load) begin
      saved_local    <= pass_local;
      saved_count    <= finish_count;
      saved_expected <= finish_expected;
      saved_head     <= finish_head;
      saved_tag      <= record_seq[5:0];
      saved_at_tail  <= ~stop | current_is_tail;
    end
  end

  assign wb_local    = wb_now ? pass_local : saved_local;
  assign wb_count    = wb_now ? finish_count : saved_count;
  assign wb_expected = wb_now ? finish_expected : saved_expected;
  assign wb_head     = wb_now ? finish_head : saved_head;
  assign wb_tag      = wb_now ? record_seq[5:0] : saved_tag;
  assign wb_at_tail  = wb_now ? ~stop | current_is_tail : saved_at_tail;

  assign wb_request = wb_now | (wb_busy & ~wb_waiting);

  assign busy = (state != IDLE) | wb_busy;

  // a random power-up state is no reset, so the checks wait for the first one
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!last || record_next == tail)
        else $error("drain count and snapshot tail disagree at slot %0d", current);
      assert (3'($countones(place_valid)) == queue_count)
        else $error("release places and count disagree");
      assert (!wb_now || wb_grant)
        else $error("drain write-back not granted in its last cycle");
    end
  end

endmodule
