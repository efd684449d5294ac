module rob_slice #(
  parameter int ENGINES = 1
) (
  input  logic        core_clk,
  input  logic        slice_rst_n,

  input  logic        in_valid,
  input  logic        in_op,
  input  logic [95:0] in_hdr,
  input  logic [8:0]  in_local,
  input  logic [15:0] in_init_seq,
  output logic        in_credit,

  output logic        out_valid,
  output logic [95:0] out_hdr,
  input  logic        out_credit,

  output logic        init_done,
  output logic        idle,
  output logic [8:0]  used_slots,
  output logic [1:0]  drop_late,
  output logic [1:0]  drop_dup,
  output logic [1:0]  drop_full,
  output logic [1:0]  drop_flush,

  input  logic        mbist_run,
  output logic        mbist_done,
  output logic        mbist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int COPIES = ENGINES + 1;
  localparam int MACROS = 6 + COPIES;
  localparam int RELEASE_PLACES = 4;
  localparam int OUTPUT_PLACES = 4;

  logic clk;
  logic rst_n;

  assign clk = core_clk;

  // reset taken through a flop
  always_ff @(posedge clk) begin
    rst_n <= slice_rst_n;
  end

  // scan chains are stitched after synthesis
  logic scan_unused;
  assign scan_unused = ^{scan_en, scan_in};
  assign scan_out    = '0;

  // init
  logic       init_active;
  logic [6:0] init_address;

  rob_slice_init u_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_active  (init_active),
    .init_address (init_address),
    .init_done    (init_done)
  );

  // mbist
  logic                 mbist_enable;
  logic                 mbist_read;
  logic                 mbist_write;
  logic [6:0]           mbist_address;
  logic                 mbist_data;
  logic [MACROS*64-1:0] mbist_read_data;

  rob_slice_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_enable  (mbist_enable),
    .mbist_read    (mbist_read),
    .mbist_write   (mbist_write),
    .mbist_address (mbist_address),
    .mbist_data    (mbist_data),
    .read_data     (mbist_read_data)
  );

  // input queue and issue
  logic        issue_valid;
  logic [8:0]  issue_local;
  logic [3:0]  bank_busy;
  logic        op_valid;
  logic [2:0]  op_index;
  logic        op_reset;
  logic [8:0]  op_local;
  logic [15:0] op_seq;
  logic [15:0] op_init_seq;
  logic [7:0]  op_older;
  logic [95:0] stage_hdr;
  logic        in_empty;

  logic        stage_done;
  logic        stage_cancel;
  logic [1:0]  stage_reason;
  logic        stage_release;
  logic        stage_buffer;
  logic [7:0]  stage_buffer_slot;
  logic        stage_record;
  logic [7:0]  stage_record_next;
  logic        stage_walk;
  logic        stage_handoff;
  logic        stage_flush;
  logic        stage_late;
  logic        stage_full;
  logic [1:0]  stage_dup;
  logic        stage_use_a;
  logic        stage_use_b;
  logic [15:0] stage_expected;
  logic [7:0]  stage_head;
  logic [7:0]  stage_tail;
  logic [7:0]  stage_count;
  logic        stage_wb_end;
  logic        stage_wb_requeue;
  logic        stage_free;
  logic [7:0]  stage_free_slot;
  logic [15:0] stage_wb_expected;
  logic [7:0]  stage_wb_head;
  logic [7:0]  stage_wb_tail;
  logic [7:0]  stage_wb_count;

  logic        stage_op_valid;
  logic [2:0]  stage_index;
  logic [8:0]  stage_op_local;
  logic [1:0]  stage_op_bank;
  logic [8:0]  stage_wb_local;
  logic        stage_wb_valid;
  logic        stage_wb_release;
  logic [1:0]  stage_wb_engine;
  logic        history_cancel;
  logic [2:0]  history_index;
  logic        stage_handoff_owned;

  logic        release_place;
  logic        engine_free;
  logic        wb_go;
  logic [8:0]  wb_local;
  logic        wb_valid;
  logic [8:0]  wb_stage_local;

  rob_slice_in u_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (init_done),
    .in_valid        (in_valid),
    .in_op           (in_op),
    .in_hdr          (in_hdr),
    .in_local        (in_local),
    .in_init_seq     (in_init_seq),
    .in_credit       (in_credit),
    .bank_busy       (bank_busy),
    .issue_valid     (issue_valid),
    .issue_local     (issue_local),
    .op_valid        (op_valid),
    .op_index        (op_index),
    .op_reset        (op_reset),
    .op_local        (op_local),
    .op_seq          (op_seq),
    .op_init_seq     (op_init_seq),
    .op_older        (op_older),
    .stage_done      (stage_done),
    .stage_cancel    (stage_cancel),
    .stage_reason    (stage_reason),
    .stage_index     (stage_index),
    .stage_hdr       (stage_hdr),
    .owner_end       (stage_wb_end),
    .owner_end_local (stage_wb_local),
    .owner_wb        (wb_go),
    .owner_wb_local  (wb_local),
    .owner_loop      (wb_valid),
    .owner_loop_local (wb_stage_local),
    .release_place   (release_place),
    .engine_free     (engine_free),
    .empty           (in_empty)
  );

  // write-back choice, release engine first
  logic               release_wb_request;
  logic [8:0]         release_wb_local;
  logic [7:0]         release_wb_count;
  logic [15:0]        release_wb_expected;
  logic [7:0]         release_wb_head;
  logic [5:0]         release_wb_tag;
  logic               release_wb_at_tail;
  logic               release_wb_grant;

  logic [ENGINES-1:0] insert_busy;
  logic [8:0]         insert_local [ENGINES];
  logic [ENGINES-1:0] insert_wb_request;
  logic [ENGINES-1:0] insert_wb_dup;
  logic [ENGINES-1:0] insert_wb_head_insert;
  logic [7:0]         insert_wb_slot [ENGINES];
  logic [5:0]         insert_wb_tag [ENGINES];
  logic [ENGINES-1:0] insert_wb_grant;

  logic               wb_dup;
  logic               wb_head_insert;
  logic [7:0]         wb_head;
  logic [5:0]         wb_tag;
  logic [1:0]         wb_engine;

  always_comb begin
    wb_go            = release_wb_request | (|insert_wb_request);
    release_wb_grant = release_wb_request;
    insert_wb_grant  = '0;
    wb_local         = release_wb_local;
    wb_dup           = 1'b0;
    wb_head_insert   = 1'b0;
    wb_head          = release_wb_head;
    wb_tag           = release_wb_tag;
    wb_engine        = '0;
    if (!release_wb_request) begin
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (insert_wb_request[e]) begin
          insert_wb_grant    = '0;
          insert_wb_grant[e] = 1'b1;
          wb_local           = insert_local[e];
          wb_dup             = insert_wb_dup[e];
          wb_head_insert     = insert_wb_head_insert[e];
          wb_head            = insert_wb_slot[e];
          wb_tag             = insert_wb_tag[e];
          wb_engine          = 2'(e);
        end
      end
    end
  end

  // an engine write-back takes its bank first
  assign bank_busy = {4{wb_go}} & (4'b0001 << wb_local[1:0]);

  logic        wb_release;
  logic [1:0]  wb_stage_engine;
  logic        wb_stage_dup;
  logic        wb_stage_head_insert;
  logic [7:0]  wb_stage_head;
  logic [5:0]  wb_stage_tag;
  logic [7:0]  wb_stage_count;
  logic [15:0] wb_stage_expected;
  logic        wb_stage_at_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wb_go;
    end
  end

  always_ff @(posedge clk) begin
    wb_stage_local       <= wb_local;
    wb_release           <= release_wb_request;
    wb_stage_engine      <= wb_engine;
    wb_stage_dup         <= wb_dup;
    wb_stage_head_insert <= wb_head_insert;
    wb_stage_head        <= wb_head;
    wb_stage_tag         <= wb_tag;
    wb_stage_count       <= release_wb_count;
    wb_stage_expected    <= release_wb_expected;
    wb_stage_at_tail     <= release_wb_at_tail;
  end

  // loop inputs known before the read data
  logic [15:0] op_seq_next;
  logic        init_in_order;
  logic        init_late;
  logic        owner_match;
  logic        owned;
  logic        chain_cancel;
  logic        release_room;
  logic        engine_room;
  logic        output_room;
  logic        record_room;
  logic        slot_a_valid;
  logic        slot_b_valid;
  logic [7:0]  slot_a;
  logic [7:0]  slot_b;

  logic [2:0]              release_count;
  logic [RELEASE_PLACES-1:0] release_owner_valid;
  logic [RELEASE_PLACES-1:0][8:0] release_owner_local;
  logic                    release_push_pending;
  logic [2:0]              output_count;
  logic [2:0]              output_credits;
  logic                    output_send;
  logic                    output_sure;
  logic [2:0]              idle_engines;


  assign op_seq_next   = op_seq + 16'd1;
  assign init_in_order = op_seq == op_init_seq;
  assign init_late     = 16'(op_seq - op_init_seq) > 16'd32767;

  always_comb begin
    owner_match = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      owner_match = owner_match | (insert_busy[e] & (insert_local[e] == op_local));
    end
    for (int q = 0; q < RELEASE_PLACES; q++) begin
      owner_match = owner_match | (release_owner_valid[q] & (release_owner_local[q] == op_local));
    end

    idle_engines = '0;
    for (int e = 0; e < ENGINES; e++) begin
      idle_engines = idle_engines + 3'(insert_busy[e] == 1'b0);
    end
  end

  // ownership handed over or ended in the previous loop cycle is not yet in the owner registers
  assign owned = (owner_match & ~(stage_wb_end & (stage_wb_local == op_local)))
               | (stage_handoff_owned & (stage_op_local == op_local));

  // a younger op of the same peer that issued before the cancel reached the input queue
  assign chain_cancel = (stage_cancel & op_older[stage_index]) | (history_cancel & op_older[history_index]);

  assign release_room = release_count + 3'(stage_handoff | stage_flush) < 3'(RELEASE_PLACES);
  assign engine_room  = idle_engines > 3'(stage_walk);
  // both pushes decided now land a cycle later, so the queue is counted one cycle ahead; a send
  // now and, with two credits or more, a send next cycle are certain
  assign output_send  = (output_credits != 3'd0) & ((output_count != 3'd0) | stage_release);
  assign output_sure  = output_credits > 3'd1;
  assign output_room  = 4'(output_count) + 4'(stage_release) + 4'(release_push_pending) + 4'd2
                     <= 4'(OUTPUT_PLACES) + 4'(output_send) + 4'(output_sure);

  assign release_place = release_count < 3'(RELEASE_PLACES);
  assign engine_free   = idle_engines != 3'd0;

  // banks
  logic [3:0]        bank_read_enable;
  logic [6:0]        bank_read_address [4];
  logic [3:0]        bank_op_valid;
  logic [3:0]        bank_wb_valid;
  logic [3:0]        bank_done;
  logic [3:0]        bank_cancel;
  logic [1:0]        bank_reason [4];
  logic [3:0]        bank_release;
  logic [3:0]        bank_buffer;
  logic [7:0]        bank_buffer_slot [4];
  logic [3:0]        bank_record;
  logic [7:0]        bank_record_next [4];
  logic [3:0]        bank_walk;
  logic [3:0]        bank_handoff;
  logic [3:0]        bank_flush;
  logic [3:0]        bank_late;
  logic [3:0]        bank_dup;
  logic [3:0]        bank_full;
  logic [3:0]        bank_use_a;
  logic [3:0]        bank_use_b;
  logic [3:0]        bank_wb_end;
  logic [3:0]        bank_wb_requeue;
  logic [3:0]        bank_free;
  logic [7:0]        bank_free_slot [4];
  logic [15:0]       bank_expected [4];
  logic [7:0]        bank_head [4];
  logic [7:0]        bank_tail [4];
  logic [7:0]        bank_count [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic wb_here;

    assign wb_here                = wb_go & (wb_local[1:0] == 2'(b));
    assign bank_read_enable[b]    = wb_here | (issue_valid & (issue_local[1:0] == 2'(b)));
    assign bank_read_address[b]   = wb_here ? wb_local[8:2] : issue_local[8:2];
    assign bank_op_valid[b]       = op_valid & (op_local[1:0] == 2'(b));
    assign bank_wb_valid[b]       = wb_valid & (wb_stage_local[1:0] == 2'(b));

    rob_seq_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .init_active     (init_active),
      .init_address    (init_address),
      .read_enable     (bank_read_enable[b]),
      .read_address    (bank_read_address[b]),
      .op_valid        (bank_op_valid[b]),
      .op_address      (op_local[8:2]),
      .op_reset        (op_reset),
      .op_seq          (op_seq),
      .op_seq_next     (op_seq_next),
      .op_init_seq     (op_init_seq),
      .init_in_order   (init_in_order),
      .init_late       (init_late),
      .owned           (owned),
      .chain_cancel    (chain_cancel),
      .release_room    (release_room),
      .engine_room     (engine_room),
      .output_room     (output_room),
      .record_room     (record_room),
      .slot_a_valid    (slot_a_valid),
      .slot_b_valid    (slot_b_valid),
      .slot_a          (slot_a),
      .slot_b          (slot_b),
      .wb_valid        (bank_wb_valid[b]),
      .wb_address      (wb_stage_local[8:2]),
      .wb_release      (wb_release),
      .wb_dup          (wb_stage_dup),
      .wb_head_insert  (wb_stage_head_insert),
      .wb_head         (wb_stage_head),
      .wb_tag          (wb_stage_tag),
      .wb_count        (wb_stage_count),
      .wb_expected     (wb_stage_expected),
      .wb_at_tail      (wb_stage_at_tail),
      .done            (bank_done[b]),
      .cancel          (bank_cancel[b]),
      .cancel_reason   (bank_reason[b]),
      .release_now     (bank_release[b]),
      .buffer          (bank_buffer[b]),
      .buffer_slot     (bank_buffer_slot[b]),
      .record_write    (bank_record[b]),
      .record_next     (bank_record_next[b]),
      .walk            (bank_walk[b]),
      .release_handoff (bank_handoff[b]),
      .flush_handoff   (bank_flush[b]),
      .drop_late       (bank_late[b]),
      .drop_dup        (bank_dup[b]),
      .drop_full       (bank_full[b]),
      .use_a           (bank_use_a[b]),
      .use_b           (bank_use_b[b]),
      .wb_end          (bank_wb_end[b]),
      .wb_requeue      (bank_wb_requeue[b]),
      .free_valid      (bank_free[b]),
      .free_slot       (bank_free_slot[b]),
      .entry_expected_written (bank_expected[b]),
      .entry_head_written     (bank_head[b]),
      .entry_tail_written     (bank_tail[b]),
      .entry_count_written    (bank_count[b]),
      .mbist_enable    (mbist_enable),
      .mbist_read      (mbist_read),
      .mbist_write     (mbist_write),
      .mbist_address   (mbist_address),
      .mbist_data      (mbist_data),
      .read_data       (mbist_read_data[64*b +: 64])
    );
  end

  // stage after the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_op_valid <= 1'b0;
      stage_wb_valid <= 1'b0;
      history_cancel <= 1'b0;
    end else begin
      stage_op_valid <= op_valid;
      stage_wb_valid <= wb_valid;
      history_cancel <= stage_cancel;
    end
  end

  always_ff @(posedge clk) begin
    stage_index      <= op_index;
    stage_op_local   <= op_local;
    stage_op_bank    <= op_local[1:0];
    stage_wb_local   <= wb_stage_local;
    stage_wb_release <= wb_release;
    stage_wb_engine  <= wb_stage_engine;
    history_index    <= stage_index;
  end

  // only the op's bank and the write-back's bank raise their flags, so the flags are ORed rather
  // than selected, which keeps the release queue and input queue enables short
  assign stage_done          = |bank_done;
  assign stage_cancel        = |bank_cancel;
  assign stage_reason        = bank_reason[stage_op_bank];
  assign stage_release       = |bank_release;
  assign stage_buffer        = |bank_buffer;
  assign stage_buffer_slot   = bank_buffer_slot[stage_op_bank];
  assign stage_record        = |bank_record;
  assign stage_record_next   = bank_record_next[stage_op_bank];
  assign stage_walk          = |bank_walk;
  assign stage_handoff       = |bank_handoff;
  assign stage_flush         = |bank_flush;
  assign stage_late          = |bank_late;
  assign stage_full          = |bank_full;
  assign stage_use_a         = |bank_use_a;
  assign stage_use_b         = |bank_use_b;
  assign stage_expected      = bank_expected[stage_op_bank];
  assign stage_head          = bank_head[stage_op_bank];
  assign stage_tail          = bank_tail[stage_op_bank];
  assign stage_count         = bank_count[stage_op_bank];
  assign stage_dup           = 2'(bank_dup[0]) + 2'(bank_dup[1]) + 2'(bank_dup[2]) + 2'(bank_dup[3]);
  assign stage_wb_end        = |bank_wb_end;
  assign stage_wb_requeue    = |bank_wb_requeue;
  assign stage_free          = |bank_free;
  assign stage_free_slot     = bank_free_slot[stage_wb_local[1:0]];
  assign stage_wb_expected   = bank_expected[stage_wb_local[1:0]];
  assign stage_wb_head       = bank_head[stage_wb_local[1:0]];
  assign stage_wb_tail       = bank_tail[stage_wb_local[1:0]];
  assign stage_wb_count      = bank_count[stage_wb_local[1:0]];

  assign stage_handoff_owned = stage_walk | stage_handoff;

  // slots
  logic        release_free_valid;
  logic [7:0]  release_free_slot;
  logic        link_write_enable;
  logic [7:0]  link_write_slot;

  rob_slot_alloc u_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_a_valid (slot_a_valid),
    .slot_b_valid (slot_b_valid),
    .slot_a       (slot_a),
    .slot_b       (slot_b),
    .use_a        (stage_use_a),
    .use_b        (stage_use_b),
    .free0_valid  (release_free_valid),
    .free0_slot   (release_free_slot),
    .free1_valid  (stage_free),
    .free1_slot   (stage_free_slot),
    .record_write (link_write_enable),
    .record_slot  (link_write_slot),
    .used_slots   (used_slots)
  );

  // record write queue
  logic               engine_write;
  logic [7:0]         engine_write_slot;
  logic [31:0]        engine_write_record;
  logic               engine_write_next_only;
  logic               engine_write_accept;
  logic [ENGINES-1:0] insert_write_request;
  logic [7:0]         insert_write_slot [ENGINES];
  logic [31:0]        insert_write_record [ENGINES];
  logic [ENGINES-1:0] insert_write_next_only;
  logic [ENGINES-1:0] insert_write_accept;
  logic [3:0]         link_count;
  logic [4:0]         pending_writes;
  logic               write_done;
  logic [6:0]         link_write_address;
  logic [63:0]        link_write_data;
  logic [63:0]        link_write_mask;

  always_comb begin
    engine_write           = |insert_write_request;
    engine_write_slot      = '0;
    engine_write_record    = '0;
    engine_write_next_only = 1'b0;
    insert_write_accept    = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (insert_write_request[e]) begin
        engine_write_slot      = insert_write_slot[e];
        engine_write_record    = insert_write_record[e];
        engine_write_next_only = insert_write_next_only[e];
        insert_write_accept    = '0;
        insert_write_accept[e] = engine_write_accept;
      end
    end
  end

  rob_link_write u_link (
    .clk              (clk),
    .rst_n            (rst_n),
    .loop_write       (stage_record),
    .loop_slot        (stage_buffer_slot),
    .loop_record      ({3'b000, stage_hdr[95:91], stage_record_next, stage_hdr[79:64]}),
    .engine_write     (engine_write),
    .engine_slot      (engine_write_slot),
    .engine_record    (engine_write_record),
    .engine_next_only (engine_write_next_only),
    .engine_accept    (engine_write_accept),
    .queue_count      (link_count),
    .loop_room        (record_room),
    .pending_writes   (pending_writes),
    .write_done       (write_done),
    .write_enable     (link_write_enable),
    .write_address    (link_write_address),
    .write_data       (link_write_data),
    .write_mask       (link_write_mask),
    .write_slot       (link_write_slot)
  );

  // record copies, one per engine and one for the release engine
  logic [COPIES-1:0] record_read_enable;
  logic [6:0]        record_read_address [COPIES];
  logic [63:0]       record_read_data [COPIES];

  for (genvar k = 0; k < COPIES; k++) begin : g_record
    rob_sram_128x64 u_sram (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (record_read_enable[k]),
      .read_address  (record_read_address[k]),
      .read_data     (record_read_data[k]),
      .write_enable  (link_write_enable),
      .write_address (link_write_address),
      .write_data    (link_write_data),
      .write_mask    (link_write_mask),
      .mbist_enable  (mbist_enable),
      .mbist_read    (mbist_read),
      .mbist_write   (mbist_write),
      .mbist_address (mbist_address),
      .mbist_data    (mbist_data)
    );

    assign mbist_read_data[64*(6+k) +: 64] = record_read_data[k];
  end

  // insertion engines
  logic [ENGINES-1:0] insert_start;

  always_comb begin
    insert_start = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (!insert_busy[e]) begin
        insert_start    = '0;
        insert_start[e] = stage_walk;
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_insert
    rob_insert u_insert (
      .clk             (clk),
      .rst_n           (rst_n),
      .start           (insert_start[e]),
      .start_local     (stage_op_local),
      .start_seq       (stage_hdr[79:64]),
      .start_flags     (stage_hdr[95:91]),
      .start_head      (stage_head),
      .start_slot      (stage_buffer_slot),
      .pending_writes  (pending_writes),
      .write_done      (write_done),
      .busy            (insert_busy[e]),
      .owner_local     (insert_local[e]),
      .read_enable     (record_read_enable[e]),
      .read_address    (record_read_address[e]),
      .read_data       (record_read_data[e]),
      .write_request   (insert_write_request[e]),
      .write_slot      (insert_write_slot[e]),
      .write_record    (insert_write_record[e]),
      .write_next_only (insert_write_next_only[e]),
      .write_accept    (insert_write_accept[e]),
      .wb_request      (insert_wb_request[e]),
      .wb_dup          (insert_wb_dup[e]),
      .wb_head_insert  (insert_wb_head_insert[e]),
      .wb_slot         (insert_wb_slot[e]),
      .wb_tag          (insert_wb_tag[e]),
      .wb_grant        (insert_wb_grant[e]),
      .wb_done         (stage_wb_valid & ~stage_wb_release & (stage_wb_engine == 2'(e)))
    );
  end

  // match bits, written in the stage after the loop and read by the release engine
  logic [1:0]  match_read;
  logic [6:0]  release_read_address;
  logic [63:0] match_read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_match
    rob_sram_128x64 u_sram (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (match_read[m]),
      .read_address  (release_read_address),
      .read_data     (match_read_data[m]),
      .write_enable  (stage_buffer & (stage_buffer_slot[0] == 1'(m))),
      .write_address (stage_buffer_slot[7:1]),
      .write_data    (stage_hdr[63:0]),
      .write_mask    ({64{1'b1}}),
      .mbist_enable  (mbist_enable),
      .mbist_read    (mbist_read),
      .mbist_write   (mbist_write),
      .mbist_address (mbist_address),
      .mbist_data    (mbist_data)
    );

    assign mbist_read_data[64*(4+m) +: 64] = match_read_data[m];
  end

  // release engine
  logic        release_busy;
  logic        release_push;
  logic [95:0] release_hdr;
  logic        release_drop_flush;

  assign record_read_address[ENGINES] = release_read_address;

  rob_release u_release (
    .clk              (clk),
    .rst_n            (rst_n),
    .push             (stage_handoff | stage_flush),
    .push_flush       (stage_flush),
    .push_local       (stage_op_local),
    .push_peer        (stage_hdr[90:80]),
    .push_head        (stage_head),
    .push_expected    (stage_expected),
    .push_tail        (stage_tail),
    .push_count       (stage_count),
    .pending_writes   (pending_writes),
    .write_done       (write_done),
    .wb_end           (stage_wb_end & stage_wb_release),
    .wb_requeue       (stage_wb_requeue),
    .requeue_head     (stage_wb_head),
    .requeue_expected (stage_wb_expected),
    .requeue_tail     (stage_wb_tail),
    .requeue_count    (stage_wb_count),
    .queue_count      (release_count),
    .owner_valid      (release_owner_valid),
    .owner_local      (release_owner_local),
    .busy             (release_busy),
    .output_room      (output_room),
    .read_enable      (record_read_enable[ENGINES]),
    .read_address     (release_read_address),
    .record_data      (record_read_data[ENGINES]),
    .match_read       (match_read),
    .match_data0      (match_read_data[0]),
    .match_data1      (match_read_data[1]),
    .push_out         (release_push),
    .push_hdr         (release_hdr),
    .push_pending     (release_push_pending),
    .free_valid       (release_free_valid),
    .free_slot        (release_free_slot),
    .drop_flush       (release_drop_flush),
    .wb_request       (release_wb_request),
    .wb_local         (release_wb_local),
    .wb_count         (release_wb_count),
    .wb_expected      (release_wb_expected),
    .wb_head          (release_wb_head),
    .wb_tag           (release_wb_tag),
    .wb_at_tail       (release_wb_at_tail),
    .wb_grant         (release_wb_grant)
  );

  // output queue
  logic out_idle;

  rob_slice_out u_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .loop_push   (stage_release),
    .loop_hdr    (stage_hdr),
    .engine_push (release_push),
    .engine_hdr  (release_hdr),
    .out_credit  (out_credit),
    .out_valid   (out_valid),
    .out_hdr     (out_hdr),
    .queue_count (output_count),
    .credits     (output_credits),
    .idle        (out_idle)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_late  <= '0;
      drop_dup   <= '0;
      drop_full  <= '0;
      drop_flush <= '0;
      idle       <= 1'b0;
    end else begin
      drop_late  <= 2'(stage_late);
      drop_dup   <= stage_dup;
      drop_full  <= 2'(stage_full);
      drop_flush <= 2'(release_drop_flush);
      idle       <= in_empty & ~op_valid & ~stage_op_valid & ~wb_go & ~wb_valid & ~stage_wb_valid
                  & ~|insert_busy & ~release_busy & (release_count == 3'd0)
                  & (link_count == 4'd0) & ~link_write_enable & out_idle & init_done;
    end
  end

  // a random power-up state is no reset, so the checks wait for the first one
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // one owner per peer
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int f = e + 1; f < ENGINES; f++) begin
          assert (!(insert_busy[e] && insert_busy[f] && insert_local[e] == insert_local[f]))
            else $error("insertion engines %0d and %0d own peer %0d", e, f, insert_local[e]);
        end
        for (int q = 0; q < RELEASE_PLACES; q++) begin
          assert (!(insert_busy[e] && release_owner_valid[q] && insert_local[e] == release_owner_local[q]))
            else $error("insertion engine %0d and release place %0d own peer %0d", e, q, insert_local[e]);
        end
      end
      for (int q = 0; q < RELEASE_PLACES; q++) begin
        for (int r = q + 1; r < RELEASE_PLACES; r++) begin
          assert (!(release_owner_valid[q] && release_owner_valid[r] && release_owner_local[q] == release_owner_local[r]))
            else $error("release places %0d and %0d own peer %0d", q, r, release_owner_local[q]);
        end
      end
    end
  end

endmodule
