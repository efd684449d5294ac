`timescale 1ns / 1ps

module slice_rate_tb #(
  parameter int ENGINES = 1
);

  localparam int INPUT_PLACES = 8;
  localparam int MERGE_PLACES = 5;
  localparam int WATCHDOG_CYCLES = 20000;

  typedef struct {
    logic [95:0] hdr;
    logic [8:0]  local_index;
    logic [15:0] init_seq;
  } op_t;

  logic        core_clk = 0;
  logic        slice_rst_n = 0;
  logic        in_valid = 0;
  logic [95:0] in_hdr = '0;
  logic [8:0]  in_local = '0;
  logic [15:0] in_init_seq = '0;
  wire         in_credit;
  wire         out_valid;
  wire  [95:0] out_hdr;
  logic        out_credit;
  wire         init_done;
  wire         idle;
  wire  [8:0]  used_slots;
  wire  [1:0]  drop_late;
  wire  [1:0]  drop_dup;
  wire  [1:0]  drop_full;
  wire  [1:0]  drop_flush;
  wire         mbist_done;
  wire         mbist_fail;
  wire  [3:0]  scan_out;

  always #0.5555 core_clk = !core_clk;

  rob_slice #(
    .ENGINES (ENGINES)
  ) dut (
    .core_clk    (core_clk),
    .slice_rst_n (slice_rst_n),
    .in_valid    (in_valid),
    .in_op       (1'b0),
    .in_hdr      (in_hdr),
    .in_local    (in_local),
    .in_init_seq (in_init_seq),
    .in_credit   (in_credit),
    .out_valid   (out_valid),
    .out_hdr     (out_hdr),
    .out_credit  (out_credit),
    .init_done   (init_done),
    .idle        (idle),
    .used_slots  (used_slots),
    .drop_late   (drop_late),
    .drop_dup    (drop_dup),
    .drop_full   (drop_full),
    .drop_flush  (drop_flush),
    .mbist_run   (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  int     errors = 0;
  longint cycle = 0;
  int     credit_delay = 2;

  task automatic fail(input string message);
    if (errors < 10) begin
      $display("FAIL %s (cycle %0d)", message, cycle);
    end
    errors++;
  endtask

  // match bits and flags follow from peer and sequence, so every released header can be rebuilt
  function automatic logic [95:0] header(input logic [10:0] peer, input logic [15:0] seq);
    logic [31:0] mixed;
    logic [63:0] match;
    logic [4:0]  flags;
    mixed = (32'(seq) * 32'h9E37_79B1) ^ {21'd0, peer};
    match = {mixed, ~seq, 5'(peer), peer};
    flags = 5'(seq) ^ 5'(peer >> 5);
    return {flags, peer, seq, match};
  endfunction

  // distributor: one op a cycle while its credit counter for the slice is above 0
  op_t    pending[$];
  int     credits = INPUT_PLACES;
  int     sent = 0;
  longint first_sent = -1;
  longint last_sent = -1;

  always @(posedge core_clk) begin
    op_t op;
    bit  send;
    cycle <= cycle + 1;
    if (!slice_rst_n) begin
      in_valid <= 1'b0;
      credits <= INPUT_PLACES;
    end else begin
      send = pending.size() > 0 && credits > 0;
      in_valid <= send;
      if (send) begin
        op = pending.pop_front();
        in_hdr <= op.hdr;
        in_local <= op.local_index;
        in_init_seq <= op.init_seq;
        if (first_sent < 0) begin
          first_sent <= cycle;
        end
        last_sent <= cycle;
        sent <= sent + 1;
      end
      credits <= credits - int'(send) + int'(in_credit);
      if (credits - int'(send) + int'(in_credit) > INPUT_PLACES) begin
        fail("in_credit returned more places than the input queue has");
      end
    end
  end

  // merge: each header taken at once, its credit back credit_delay cycles after out_valid
  logic [15:0] credit_pipe = '0;
  int          merge_count = 0;

  assign out_credit = credit_pipe[credit_delay-1];

  always @(posedge core_clk) begin
    if (!slice_rst_n) begin
      credit_pipe <= '0;
      merge_count <= 0;
    end else begin
      credit_pipe <= {credit_pipe[14:0], out_valid};
      merge_count <= merge_count + int'(out_valid) - int'(out_credit);
      if (out_valid && merge_count - int'(out_credit) >= MERGE_PLACES) begin
        fail("out_valid with no merge place left");
      end
    end
  end

  // release order and content
  logic [15:0] next_seq[int];
  int          released[int];
  int          drops = 0;

  always @(posedge core_clk) begin
    int          peer;
    logic [15:0] seq;
    if (slice_rst_n) begin
      drops <= drops + int'(drop_late) + int'(drop_dup) + int'(drop_full) + int'(drop_flush);
      if (out_valid) begin
        peer = int'(out_hdr[90:80]);
        seq = out_hdr[79:64];
        if (!next_seq.exists(peer)) begin
          fail($sformatf("header of peer %0d, which no pattern sends", peer));
        end else begin
          if (seq != next_seq[peer]) begin
            fail($sformatf("peer %0d released %0d, expected %0d", peer, seq, next_seq[peer]));
          end
          if (out_hdr != header(11'(peer), seq)) begin
            fail($sformatf("peer %0d sequence %0d released as %h", peer, seq, out_hdr));
          end
          next_seq[peer] = seq + 16'd1;
          released[peer] = released[peer] + 1;
        end
      end
    end
  end

  function automatic void add_peer(input int peer, input logic [15:0] init_seq);
    next_seq[peer] = init_seq;
    released[peer] = 0;
  endfunction

  function automatic void queue_header(input int peer, input int local_index, input logic [15:0] init_seq,
                                       input logic [15:0] seq);
    op_t op;
    op.hdr = header(11'(peer), seq);
    op.local_index = 9'(local_index);
    op.init_seq = init_seq;
    pending.push_back(op);
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // every op sent, the slice idle and every credit home for eight cycles
  task automatic settle(input string name);
    int quiet = 0;
    int waited = 0;
    while (quiet < 8) begin
      @(negedge core_clk);
      if (pending.size() == 0 && !in_valid && idle && credits == INPUT_PLACES && merge_count == 0
          && credit_pipe == '0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      waited++;
      if (waited > WATCHDOG_CYCLES) begin
        fail($sformatf("%s: the slice did not settle in %0d cycles (%0d ops left, idle %b, %0d credits)", name,
                       WATCHDOG_CYCLES, pending.size(), idle, credits));
        finish();
      end
    end
  endtask

  task automatic start_pattern();
    @(negedge core_clk);
    sent = 0;
    first_sent = -1;
    last_sent = -1;
  endtask

  task automatic report(input string name, input int headers);
    if (sent != headers) begin
      fail($sformatf("%s: %0d ops sent, expected %0d", name, sent, headers));
    end
    $display("RATE %s headers %0d cycles %0d", name, sent, last_sent - first_sent + 1);
  endtask

  task automatic expect_released(input string name, input int peer, input int count);
    if (released[peer] != count) begin
      fail($sformatf("%s: peer %0d released %0d headers, expected %0d", name, peer, released[peer], count));
    end
  endtask

  task automatic expect_slots(input string name, input int count);
    if (int'(used_slots) != count) begin
      fail($sformatf("%s: %0d slots used, expected %0d", name, used_slots, count));
    end
  endtask

  task automatic expect_no_drops(input string name);
    if (drops != 0) begin
      fail($sformatf("%s: %0d headers dropped", name, drops));
    end
  endtask

  // four peers in the four banks, blocks of 16 to each in turn, each block's in-order header last
  task automatic four_banks();
    int          peers[4] = '{600, 601, 602, 603};
    logic [15:0] init_seq[4] = '{16'd0, 16'd1000, 16'd65528, 16'd30000};
    logic [15:0] base;
    for (int p = 0; p < 4; p++) begin
      add_peer(peers[p], init_seq[p]);
    end
    start_pattern();
    for (int block = 0; block < 40; block++) begin
      for (int p = 0; p < 4; p++) begin
        base = init_seq[p] + 16'(16 * block);
        for (int offset = 1; offset < 16; offset++) begin
          queue_header(peers[p], 8 + p, init_seq[p], base + 16'(offset));
        end
        queue_header(peers[p], 8 + p, init_seq[p], base);
      end
    end
    settle("four_banks");
    report("four_banks", 2560);
    for (int p = 0; p < 4; p++) begin
      expect_released("four_banks", peers[p], 640);
    end
    expect_slots("four_banks", 0);
    expect_no_drops("four_banks");
  endtask

  // one peer, blocks of 32, each block's in-order header last
  task automatic one_peer_blocks();
    logic [15:0] init_seq = 16'd50000;
    logic [15:0] base;
    add_peer(1200, init_seq);
    start_pattern();
    for (int block = 0; block < 20; block++) begin
      base = init_seq + 16'(32 * block);
      for (int offset = 1; offset < 32; offset++) begin
        queue_header(1200, 77, init_seq, base + 16'(offset));
      end
      queue_header(1200, 77, init_seq, base);
    end
    settle("one_peer_blocks");
    report("one_peer_blocks", 640);
    expect_released("one_peer_blocks", 1200, 640);
    expect_slots("one_peer_blocks", 0);
    expect_no_drops("one_peer_blocks");
  endtask

  // The chain is opened and left to settle before the measured appends, and the gap is filled afterwards so
  // that the whole chain can be checked on release.
  task automatic appends();
    logic [15:0] init_seq = 16'd65400;
    add_peer(1300, init_seq);
    queue_header(1300, 130, init_seq, init_seq + 16'd1);
    settle("appends, new chain");
    expect_slots("appends, new chain", 2);

    start_pattern();
    for (int offset = 2; offset < 202; offset++) begin
      queue_header(1300, 130, init_seq, init_seq + 16'(offset));
    end
    settle("appends");
    report("appends", 200);
    expect_released("appends", 1300, 0);
    expect_slots("appends", 202);

    queue_header(1300, 130, init_seq, init_seq);
    settle("appends, gap filled");
    expect_released("appends", 1300, 202);
    expect_slots("appends, gap filled", 0);
    expect_no_drops("appends");
  endtask

  // one peer, every header in order
  task automatic in_order();
    logic [15:0] init_seq = 16'd7;
    add_peer(1559, init_seq);
    start_pattern();
    for (int offset = 0; offset < 300; offset++) begin
      queue_header(1559, 259, init_seq, init_seq + 16'(offset));
    end
    settle("in_order");
    report("in_order", 300);
    expect_released("in_order", 1559, 300);
    expect_slots("in_order", 0);
    expect_no_drops("in_order");
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("RATES PASS");
    end else begin
      $display("RATES FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin
    int waited;
    void'($value$plusargs("credit_delay=%d", credit_delay));
    if (credit_delay < 1 || credit_delay > 16) begin
      $display("FAIL credit_delay %0d is outside 1 to 16", credit_delay);
      $display("RATES FAIL");
      $finish;
    end
    $display("INFO ENGINES %0d, output credits %0d cycles after out_valid", ENGINES, credit_delay);

    cycles(4);
    @(negedge core_clk);
    slice_rst_n = 1'b1;
    waited = 0;
    while (!init_done) begin
      cycles(1);
      waited++;
      if (waited > WATCHDOG_CYCLES) begin
        fail("init_done never rose");
        finish();
      end
    end
    settle("initialization");

    four_banks();
    one_peer_blocks();
    appends();
    in_order();
    finish();
  end

endmodule
