module rob_seq_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        init_active,
  input  logic [6:0]  init_address,

  input  logic        read_enable,
  input  logic [6:0]  read_address,

  input  logic        op_valid,
  input  logic [6:0]  op_address,
  input  logic        op_reset,
  input  logic [15:0] op_seq,
  input  logic [15:0] op_seq_next,
  input  logic [15:0] op_init_seq,
  input  logic        init_in_order,
  input  logic        init_late,
  input  logic        owned,
  input  logic        chain_cancel,
  input  logic        release_room,
  input  logic        engine_room,
  input  logic        output_room,
  input  logic        record_room,
  input  logic        slot_a_valid,
  input  logic        slot_b_valid,
  input  logic [7:0]  slot_a,
  input  logic [7:0]  slot_b,

  input  logic        wb_valid,
  input  logic [6:0]  wb_address,
  input  logic        wb_release,
  input  logic        wb_dup,
  input  logic        wb_head_insert,
  input  logic [7:0]  wb_head,
  input  logic [5:0]  wb_tag,
  input  logic [7:0]  wb_count,
  input  logic [15:0] wb_expected,
  input  logic        wb_at_tail,

  output logic        done,
  output logic        cancel,
  output logic [1:0]  cancel_reason,
  output logic        release_now,
  output logic        buffer,
  output logic [7:0]  buffer_slot,
  output logic        record_write,
  output logic [7:0]  record_next,
  output logic        walk,
  output logic        release_handoff,
  output logic        flush_handoff,
  output logic        drop_late,
  output logic        drop_dup,
  output logic        drop_full,
  output logic        use_a,
  output logic        use_b,
  output logic        wb_end,
  output logic        wb_requeue,
  output logic        free_valid,
  output logic [7:0]  free_slot,
  output logic [15:0] entry_expected_written,
  output logic [7:0]  entry_head_written,
  output logic [7:0]  entry_tail_written,
  output logic [7:0]  entry_count_written,

  input  logic        mbist_enable,
  input  logic        mbist_read,
  input  logic        mbist_write,
  input  logic [6:0]  mbist_address,
  input  logic        mbist_data,
  output logic [63:0] read_data
);

  localparam logic [1:0] REASON_RETRY   = 2'd0;
  localparam logic [1:0] REASON_OWNER   = 2'd1;
  localparam logic [1:0] REASON_RELEASE = 2'd2;
  localparam logic [1:0] REASON_ENGINE  = 2'd3;

  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] delayed_data;

  logic [6:0]  loop_address;
  logic        match_write;
  logic        match_any;
  logic [3:0]  select_write;
  logic [3:0]  forward;
  logic [63:0] forward_data;
  logic [63:0] entry;

  logic [15:0] entry_expected;
  logic [15:0] entry_tail_seq;
  logic [7:0]  entry_head;
  logic [7:0]  entry_tail;
  logic [7:0]  entry_count;
  logic        entry_tag_open;
  logic        entry_valid;
  logic [5:0]  entry_tag;

  logic [7:0]  count_up;
  logic [7:0]  count_down;
  logic        in_order;
  logic        late;
  logic        chain_empty;
  logic        at_tail;
  logic        above_tail;
  logic        head_ready;
  logic        single_valid;
  logic [7:0]  single_slot;
  logic        slot_short;
  logic        new_chain;
  logic        append;
  logic        requeue_ready;

  logic [15:0] next_expected;
  logic [15:0] next_tail_seq;
  logic [7:0]  next_head;
  logic [7:0]  next_tail;
  logic [7:0]  next_count;
  logic        next_tag_open;
  logic        next_valid;
  logic [5:0]  next_tag;
  logic        next_write;

  logic        set_done;
  logic        set_cancel;
  logic [1:0]  set_reason;
  logic        set_release;
  logic        set_buffer;
  logic [7:0]  set_buffer_slot;
  logic        set_record;
  logic [7:0]  set_record_next;
  logic        set_walk;
  logic        set_handoff;
  logic        set_flush;
  logic        set_late;
  logic        set_dup;
  logic        set_full;
  logic        set_use_a;
  logic        set_use_b;
  logic        set_end;
  logic        set_requeue;
  logic        set_free;
  logic [7:0]  set_free_slot;

  rob_sram_128x64 u_sram (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}}),
    .mbist_enable  (mbist_enable),
    .mbist_read    (mbist_read),
    .mbist_write   (mbist_write),
    .mbist_address (mbist_address),
    .mbist_data    (mbist_data)
  );

  // newest copy of the entry
  assign loop_address = wb_valid ? wb_address : op_address;

  // forwarding selects are registered at the read edge, so one mux follows the read data
  assign match_write = (init_active | next_write) & (read_address == (init_active ? init_address : loop_address));
  assign match_any   = match_write | (write_enable & (read_address == write_address));

  // one copy of each select per 16-bit group, so that no select flop drives more than 16 muxes;
  // keep stops synthesis from merging the copies. They take no reset, because a reset term would
  // be kept as a gate on the tie cell. Both are loaded every cycle from reset flops and so are
  // defined one edge into reset.
  for (genvar g = 0; g < 4; g++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      select_write[g] <= match_write;
      forward[g]      <= match_any;
    end

    assign forward_data[16*g +: 16] = select_write[g] ? write_data[16*g +: 16] : delayed_data[16*g +: 16];
    assign entry[16*g +: 16]        = forward[g] ? forward_data[16*g +: 16] : read_data[16*g +: 16];
  end

  assign entry_expected = entry[15:0];
  assign entry_tail_seq = entry[31:16];
  assign entry_head     = entry[39:32];
  assign entry_tail     = entry[47:40];
  assign entry_count    = entry[55:48];
  assign entry_tag_open = entry[56];
  assign entry_valid    = entry[57];
  assign entry_tag      = entry[63:58];

  // a < b as a four-level prefix tree, which is the borrow into bit 15 of a - b
  function automatic logic below(input logic [14:0] a, input logic [14:0] b);
    logic [15:0] less;
    logic [15:0] same;
    less = {1'b0, ~a & b};
    same = {1'b1, ~(a ^ b)};
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i < 16; i = i + 2 * width) begin
        less[i] = less[i + width] | (same[i + width] & less[i]);
        same[i] = same[i + width] & same[i];
      end
    end
    return less[0];
  endfunction

  // sequence compares, all relative to the expected sequence
  assign count_up   = entry_count + 8'd1;
  assign count_down = entry_count - wb_count;

  assign in_order    = entry_valid ? (op_seq == entry_expected) : init_in_order;
  assign late        = entry_valid ? (op_seq[15] ^ entry_expected[15] ^ below(op_seq[14:0], entry_expected[14:0])) : init_late;
  assign chain_empty = ~entry_valid | (entry_count == 8'd0);
  assign at_tail     = op_seq == entry_tail_seq;
  assign above_tail  = ~at_tail & ~(op_seq[15] ^ entry_tail_seq[15] ^ below(op_seq[14:0], entry_tail_seq[14:0]));
  // a one-header chain compares its full sequence, so a far outlier never wakes the release engine
  assign head_ready  = (entry_count == 8'd1) ? (entry_tail_seq == op_seq_next) : (entry_tag == op_seq_next[5:0]);

  // an op that needs one slot takes either of the pair, so no free slot is stranded in the b place
  assign single_valid = slot_a_valid | slot_b_valid;
  assign single_slot  = slot_a_valid ? slot_a : slot_b;

  // appends during a drain have already written the new head's tag
  assign requeue_ready = entry_tag == wb_expected[5:0];
  assign slot_short  = chain_empty ? ~(slot_a_valid & slot_b_valid) : ~single_valid;

  // next entry by the sequence case alone; a cancelled op or one that changes nothing
  // does not write, so its data is never used and the cancel terms stay off this path
  assign new_chain = ~in_order & ~late & chain_empty & slot_a_valid & slot_b_valid;
  assign append    = ~in_order & ~late & ~chain_empty & above_tail & single_valid;

  always_comb begin
    next_expected = entry_valid ? entry_expected : op_init_seq;
    next_tail_seq = entry_tail_seq;
    next_head     = entry_head;
    next_tail     = entry_tail;
    next_count    = entry_valid ? entry_count : 8'd0;
    next_tag_open = entry_tag_open;
    next_valid    = entry_valid;
    next_tag      = entry_tag;

    if (wb_valid) begin
      if (wb_release) begin
        next_count    = count_down;
        next_expected = wb_expected;
        next_head     = wb_head;
        next_tag_open = wb_at_tail & (count_down != 8'd0) & requeue_ready;
        if (!wb_at_tail) begin
          next_tag = wb_tag;
        end
      end else begin
        next_count = count_up;
        if (wb_head_insert) begin
          next_head = wb_head;
          next_tag  = wb_tag;
        end
      end
    end else if (op_reset) begin
      next_valid    = 1'b0;
      next_count    = 8'd0;
      next_tag_open = 1'b0;
    end else begin
      next_valid = 1'b1;
      if (in_order) begin
        next_expected = op_seq_next;
        next_tag_open = ~chain_empty & head_ready;
      end
      if (new_chain) begin
        next_head     = slot_a;
        next_tail     = slot_b;
        next_tail_seq = op_seq;
        next_count    = 8'd1;
        next_tag_open = 1'b0;
        next_tag      = op_seq[5:0];
      end
      if (append) begin
        next_tail     = single_slot;
        next_tail_seq = op_seq;
        next_count    = count_up;
        next_tag_open = 1'b0;
        if (entry_tag_open) begin
          next_tag = op_seq[5:0];
        end
      end
    end
  end

  // case table: completion, cancel and hand-over
  always_comb begin
    next_write      = 1'b0;
    set_done        = 1'b0;
    set_cancel      = 1'b0;
    set_reason      = REASON_RETRY;
    set_release     = 1'b0;
    set_buffer      = 1'b0;
    set_buffer_slot = single_slot;
    set_record      = 1'b0;
    set_record_next = single_slot;
    set_walk        = 1'b0;
    set_handoff     = 1'b0;
    set_flush       = 1'b0;
    set_late        = 1'b0;
    set_dup         = 1'b0;
    set_full        = 1'b0;
    set_use_a       = 1'b0;
    set_use_b       = 1'b0;
    set_end         = 1'b0;
    set_requeue     = 1'b0;
    set_free        = 1'b0;
    set_free_slot   = wb_head;

    if (wb_valid) begin
      if (!wb_release) begin
        set_end = 1'b1;
        if (wb_dup) begin
          set_free = 1'b1;
        end else begin
          next_write = 1'b1;
        end
      end else begin
        next_write    = 1'b1;
        set_free_slot = entry_tail;
        if (!wb_at_tail) begin
          set_end = 1'b1;
        end else if (count_down == 8'd0) begin
          set_free = 1'b1;
          set_end  = 1'b1;
        end else if (!requeue_ready) begin
          set_end = 1'b1;
        end else begin
          set_requeue = 1'b1;
        end
      end
    end else if (op_valid) begin
      if (chain_cancel) begin
        set_cancel = 1'b1;
      end else if (op_reset) begin
        if (owned) begin
          set_cancel = 1'b1;
          set_reason = REASON_OWNER;
        end else if (!chain_empty && !release_room) begin
          set_cancel = 1'b1;
          set_reason = REASON_RELEASE;
        end else begin
          set_done   = 1'b1;
          set_flush  = ~chain_empty;
          next_write = 1'b1;
        end
      end else if (late) begin
        set_done   = 1'b1;
        set_late   = 1'b1;
        next_write = ~entry_valid;
      end else if (in_order) begin
        if (owned) begin
          set_cancel = 1'b1;
          set_reason = REASON_OWNER;
        end else if (!output_room) begin
          set_cancel = 1'b1;
        end else if (!chain_empty && head_ready && !release_room) begin
          set_cancel = 1'b1;
          set_reason = REASON_RELEASE;
        end else begin
          set_done      = 1'b1;
          set_release   = 1'b1;
          set_handoff   = ~chain_empty & head_ready;
          next_write    = 1'b1;
        end
      end else if (!chain_empty && at_tail) begin
        set_done = 1'b1;
        set_dup  = 1'b1;
      end else if (slot_short) begin
        set_done   = 1'b1;
        set_full   = 1'b1;
        next_write = ~entry_valid;
      end else if (chain_empty) begin
        if (owned) begin
          set_cancel = 1'b1;
          set_reason = REASON_OWNER;
        end else if (!record_room) begin
          set_cancel = 1'b1;
        end else begin
          set_done        = 1'b1;
          set_buffer      = 1'b1;
          set_record      = 1'b1;
          set_record_next = slot_b;
          set_use_a       = 1'b1;
          set_use_b       = 1'b1;
          next_write      = 1'b1;
        end
      end else if (above_tail) begin
        if (!record_room) begin
          set_cancel = 1'b1;
        end else begin
          set_done        = 1'b1;
          set_buffer      = 1'b1;
          set_buffer_slot = entry_tail;
          set_record      = 1'b1;
          set_use_a       = slot_a_valid;
          set_use_b       = ~slot_a_valid;
          next_write      = 1'b1;
        end
      end else begin
        if (owned) begin
          set_cancel = 1'b1;
          set_reason = REASON_OWNER;
        end else if (!engine_room) begin
          set_cancel = 1'b1;
          set_reason = REASON_ENGINE;
        end else begin
          set_done   = 1'b1;
          set_buffer = 1'b1;
          set_use_a  = slot_a_valid;
          set_use_b  = ~slot_a_valid;
          set_walk   = 1'b1;
        end
      end
    end
  end

  // loop register, also the write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= init_active | next_write;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      write_address <= init_address;
      write_data    <= '0;
    end else begin
      write_address <= loop_address;
      write_data    <= {next_tag, next_valid, next_tag_open, next_count, next_tail, next_head, next_tail_seq, next_expected};
    end
  end

  // the macro writes one edge after the loop register, so a second stage is forwarded
  always_ff @(posedge clk) begin
    delayed_data <= write_data;
  end

  assign entry_expected_written = write_data[15:0];
  assign entry_head_written     = write_data[39:32];
  assign entry_tail_written     = write_data[47:40];
  assign entry_count_written    = write_data[55:48];

  // outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done            <= 1'b0;
      cancel          <= 1'b0;
      release_now     <= 1'b0;
      buffer          <= 1'b0;
      record_write    <= 1'b0;
      walk            <= 1'b0;
      release_handoff <= 1'b0;
      flush_handoff   <= 1'b0;
      drop_late       <= 1'b0;
      drop_dup        <= 1'b0;
      drop_full       <= 1'b0;
      use_a           <= 1'b0;
      use_b           <= 1'b0;
      wb_end          <= 1'b0;
      wb_requeue      <= 1'b0;
      free_valid      <= 1'b0;
    end else begin
      done            <= set_done;
      cancel          <= set_cancel;
      release_now     <= set_release;
      buffer          <= set_buffer;
      record_write    <= set_record;
      walk            <= set_walk;
      release_handoff <= set_handoff;
      flush_handoff   <= set_flush;
      drop_late       <= set_late;
      drop_dup        <= set_dup | (wb_valid & ~wb_release & wb_dup);
      drop_full       <= set_full;
      use_a           <= set_use_a;
      use_b           <= set_use_b;
      wb_end          <= set_end;
      wb_requeue      <= set_requeue;
      free_valid      <= set_free;
    end
  end

  always_ff @(posedge clk) begin
    cancel_reason <= set_reason;
    buffer_slot   <= set_buffer_slot;
    record_next   <= set_record_next;
    free_slot     <= set_free_slot;
  end

endmodule
