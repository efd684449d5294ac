diff -ruN a/tb/rob_tb.sv b/tb/rob_tb.sv
--- a/tb/rob_tb.sv
+++ b/tb/rob_tb.sv
@@ -20,6 +20,7 @@
   // clocks
   real core_period = 1.111;
   logic core_clk = 0;
+  bit core_clk_hold = 0;
   logic apb_clk = 0;
   logic tck = 0;
   bit tck_running = 0;
@@ -28,9 +29,12 @@
     if (!$value$plusargs("period_ns=%f", core_period)) begin
       core_period = 1.111;
     end
+    // core_clk_hold stops the clock low
     forever begin
       #(core_period / 2.0);
-      core_clk = ~core_clk;
+      if (!core_clk_hold || core_clk) begin
+        core_clk = ~core_clk;
+      end
     end
   end
 
@@ -86,6 +90,7 @@
 
   int regulator_rise_ns = 300;
   int regulator_fall_ns = 400;
+  logic rail_force_low = 0;
 
   rob_top dut (
     .core_clk      (core_clk),
@@ -123,10 +128,11 @@
   );
 
   rob_tb_regulator u_regulator (
-    .enable  (pwr_vddr_en),
-    .rise_ns (regulator_rise_ns),
-    .fall_ns (regulator_fall_ns),
-    .good    (pwr_vddr_good)
+    .enable    (pwr_vddr_en),
+    .force_low (rail_force_low),
+    .rise_ns   (regulator_rise_ns),
+    .fall_ns   (regulator_fall_ns),
+    .good      (pwr_vddr_good)
   );
 
   // bench state
@@ -190,6 +196,7 @@
   bit directed_mode = 0;
   logic [15:0] file_expect[int][$];
   longint released_at[logic [26:0]];
+  longint released_tag[logic [31:0]];
   bit log_accepts = 0;
   int refused_run = 0;
   int refused_longest = 0;
@@ -240,6 +247,7 @@
     end
     if (directed_mode) begin
       released_at[{hdr[90:80], hdr[79:64]}] = cycle;
+      released_tag[hdr[31:0]] = cycle;
     end
     if (directed_mode && file_expect.exists(peer)) begin
       if (file_expect[peer].size() == 0) begin
@@ -1248,10 +1256,10 @@
     apb_expect(REG_ID, ID_VALUE, '1, "ID");
     apb_expect_error(1, REG_ID, 32'h0, "write to ID");
     apb_expect(REG_ID, ID_VALUE, '1, "ID after a write");
-    apb_expect_error(1, REG_STATUS, '1, "write to STATUS");
+    apb_write(REG_STATUS, '1);
     apb_expect_error(1, REG_MBIST, '1, "write to MBIST");
     apb_expect_error(1, REG_USED_SLOTS + 12'h8, '1, "write to USED_SLOTS2");
-    apb_expect(REG_STATUS, 32'h10, '1, "STATUS after the failed write");
+    apb_expect(REG_STATUS, 32'h10, '1, "STATUS after writes");
     foreach (invalid[index]) begin
       apb_expect_error(0, invalid[index], 0, "read of an unused offset");
       apb_expect_error(1, invalid[index], '1, "write to an unused offset");
@@ -1457,12 +1465,653 @@
     end
   endfunction
 
+  // The simulator builds a task into every place that calls it, so the long tasks that the rail and reset
+  // cases call many times run in one process of their own, which each call starts and waits for.
+  localparam int CALL_APB = 0;
+  localparam int CALL_STATUS = 1;
+  localparam int CALL_COUNTERS = 2;
+  localparam int CALL_QUIESCE = 3;
+  localparam int CALL_PEER = 4;
+  localparam int CALL_POWER_UP = 5;
+  localparam int CALL_POWER_DOWN = 6;
+
+  int call_kind;
+  string call_where;
+  int call_number;
+  int call_slice;
+  int call_local;
+  bit call_write;
+  bit call_at_once;
+  logic [11:0] call_address;
+  logic [31:0] call_data;
+  logic [31:0] call_mask;
+  logic [31:0] call_read;
+  bit call_error;
+  bit call_ended;
+  bit call_busy = 0;
+  event call_start;
+
+  always begin
+    @(call_start);
+    case (call_kind)
+      CALL_APB: apb_transfer(call_write, call_address, call_data, call_at_once, call_read, call_error, call_ended);
+      CALL_STATUS: wait_status(call_data, call_mask, call_number, call_where);
+      CALL_COUNTERS: check_counters(call_where);
+      CALL_QUIESCE: quiesce(call_where, call_number);
+      CALL_PEER: configure_peer(call_number, call_write, call_slice, call_local, call_data[15:0]);
+      CALL_POWER_UP: power_up();
+      default: power_down();
+    endcase
+    call_busy = 0;
+  end
+
+  task automatic call(input int kind, input string where);
+    call_kind = kind;
+    call_where = where;
+    call_busy = 1;
+    ->call_start;
+    wait (!call_busy);
+  endtask
+
+  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit at_once,
+                              output logic [31:0] read_data, output bit error, output bit ended);
+    call_write = write;
+    call_address = address;
+    call_data = data;
+    call_at_once = at_once;
+    call(CALL_APB, "");
+    read_data = call_read;
+    error = call_error;
+    ended = call_ended;
+  endtask
+
+  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input string what);
+    logic [31:0] unused;
+    bit error;
+    bit ended;
+    reg_transfer(1, address, data, 0, unused, error, ended);
+    if (!ended || error) begin
+      fail($sformatf("%s: write of %h to %h ended %0d with pslverr %0d", what, data, address, ended, error));
+    end
+  endtask
+
+  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
+    bit error;
+    bit ended;
+    reg_transfer(0, address, 0, 0, data, error, ended);
+    if (!ended || error) begin
+      fail($sformatf("read of %h: ended %0d, pslverr %0d", address, ended, error));
+    end
+  endtask
+
+  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
+    logic [31:0] data;
+    reg_read(address, data);
+    if ((data & mask) !== (value & mask)) begin
+      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
+    end
+  endtask
+
+  task automatic status_wait(input logic [31:0] value, input logic [31:0] mask, input string what);
+    call_data = value;
+    call_mask = mask;
+    call_number = 30000;
+    call(CALL_STATUS, what);
+  endtask
+
+  task automatic traffic_settle(input string where);
+    call_number = 8000;
+    call(CALL_QUIESCE, where);
+  endtask
+
+  // rail faults
+  // pwr_vddr_good reaches the sequencer through two synchronizer edges, and it acts at the third
+  localparam int FAULT_EDGES = 3;
+
+  // Headers that a slice had released into its own output queue (4 places) or had in its release pipeline
+  // (the release engine's record read and the bank loop's release stage) go with the rail and are not in LOST.
+  localparam int UNCOUNTED_PER_SLICE = 6;
+
+  longint core_edges = 0;
+  real core_rise_ns = 0.0;
+  longint vddr_en_fell_at = -1;
+  longint vddr_en_rose_at = -1;
+  int vddr_en_falls = 0;
+  int vddr_en_rises = 0;
+  string rail_case = "";
+
+  always @(posedge core_clk) begin
+    core_edges++;
+    core_rise_ns = $realtime;
+  end
+
+  always @(negedge pwr_vddr_en) begin
+    vddr_en_fell_at = core_edges;
+    vddr_en_falls++;
+  end
+
+  always @(posedge pwr_vddr_en) begin
+    vddr_en_rose_at = core_edges;
+    vddr_en_rises++;
+  end
+
+  // pwr_vddr_good falls with the rail requested, just after a falling edge of core_clk
+  task automatic rail_fail(input string where, output bit seen);
+    longint first;
+    @(negedge core_clk);
+    if (pwr_vddr_en !== 1'b1) begin
+      fail($sformatf("%s: the rail fault was injected with pwr_vddr_en low", where));
+    end
+    first = core_edges;
+    vddr_en_fell_at = -1;
+    rail_force_low = 1;
+    repeat (FAULT_EDGES) @(posedge core_clk);
+    @(negedge core_clk);
+    seen = pwr_vddr_en === 1'b0 && vddr_en_fell_at >= 0;
+    if (!seen) begin
+      fail($sformatf("%s: pwr_vddr_en still high %0d core_clk edges after pwr_vddr_good fell", where, FAULT_EDGES));
+    end else begin
+      $display("INFO %s: pwr_vddr_en fell at edge %0d after pwr_vddr_good", where, vddr_en_fell_at - first);
+    end
+    model.rail_fault();
+  endtask
+
+  // the regulator's good stays low until the rail it models has gone
+  task automatic rail_recover();
+    #(real'(regulator_fall_ns) + 10.0);
+    rail_force_low = 0;
+  endtask
+
+  task automatic wait_good(input bit level, input int limit_ns, input string where);
+    real start;
+    start = $realtime;
+    while (pwr_vddr_good !== level && $realtime - start < real'(limit_ns)) begin
+      cycles(1);
+    end
+    if (pwr_vddr_good !== level) begin
+      fail($sformatf("%s: pwr_vddr_good not %0d after %0d ns", where, level, limit_ns));
+    end
+  endtask
+
+  // the sequencer stays off while RAIL_FAULT is set, whatever SLICES_ON says
+  task automatic expect_held_off(input int count, input logic [31:0] status, input string where);
+    int rises;
+    rises = vddr_en_rises;
+    cycles(count);
+    if (vddr_en_rises != rises || pwr_vddr_en !== 1'b0) begin
+      fail($sformatf("%s: pwr_vddr_en rose", where));
+    end
+    reg_expect(REG_STATUS, status, '1, where);
+  endtask
+
+  task automatic map_rail_peers(input int first_peer);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      call_number = first_peer + slice;
+      call_write = 1;
+      call_slice = slice;
+      call_local = 100 + first_peer % 16 + slice;
+      call_data = $urandom;
+      call(CALL_PEER, "");
+    end
+  endtask
+
+  task automatic bring_up_after_fault(input string where);
+    reg_write(REG_STATUS, 32'h40, where);
+    status_wait(32'h7, 32'h47, where);
+    model.in_service = 1;
+  endtask
+
+  // Slice 1 drains a chain of 40 behind held lanes, so the merge queue of slice 1 is full and the slice
+  // stops with headers in its output queue. Resends of the drained peer wait for the drain in the input
+  // queue, and the distributor holds more, which stops every arrival. Slices 0 and 2 keep chains, and
+  // slice 3 and the bypass have headers in the merge. The rail then fails, in on or, after SLICES_ON is
+  // cleared, in stopping.
+  task automatic rail_fault_stalled(input bit stop_first);
+    int first_peer;
+    int held;
+    logic [15:0] base;
+    logic [31:0] used[SLICES];
+    logic [31:0] data;
+    logic [31:0] drain_tag;
+    logic [31:0] head_tag;
+    longint used_total;
+    int low;
+    int lost_window;
+    int missing;
+    int delivered;
+    int uncounted;
+    bit seen;
+    string where;
+    where = stop_first ? "rail fault in stopping" : "rail fault in on";
+    first_peer = stop_first ? 1510 : 1500;
+    held = first_peer + 1;
+    map_rail_peers(first_peer);
+
+    // chains
+    lane_mode = LANES_READY;
+    base = peer_next[held];
+    drain_tag = tag_next;
+    for (int offset = 1; offset <= 40; offset++) begin
+      send(held, base + 16'(offset), KIND_NORMAL);
+    end
+    for (int offset = 2; offset <= 4; offset++) begin
+      send(first_peer, peer_next[first_peer] + 16'(offset), KIND_NORMAL);
+    end
+    send(first_peer + 2, peer_next[first_peer + 2] + 16'd5, KIND_NORMAL);
+    traffic_settle($sformatf("%s, chains", where));
+
+    // the stall
+    lane_mode = LANES_STOPPED;
+    directed_mode = 1;
+    for (int index = 0; index < 4; index++) begin
+      send_in_order(1950 + index, 1);
+    end
+    send_in_order(first_peer + 3, 3);
+    head_tag = tag_next;
+    send(held, base, KIND_NORMAL);
+    peer_next[held] = base + 16'd41;
+    cycles(150);
+    model.window_begin();
+    for (int offset = 1; offset <= 16; offset++) begin
+      send(held, base + 16'(offset), KIND_NORMAL);
+    end
+    low = 0;
+    for (int waited = 0; waited < 3000 && low < 40; waited++) begin
+      cycles(1);
+      low = arr_ready === 1'b1 ? 0 : low + 1;
+    end
+    if (low < 40) begin
+      fail($sformatf("%s: the resends of the drained peer did not stop the arrivals", where));
+    end
+    if (stop_first) begin
+      reg_write(REG_CTRL, 32'h0, where);
+      reg_expect(REG_STATUS, 32'h33, 32'h73, $sformatf("%s: stopping behind the held drain", where));
+    end
+    used_total = 0;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      reg_read(REG_USED_SLOTS + 12'(slice * 4), used[slice]);
+      used_total += longint'(used[slice]);
+    end
+    if (used[0] !== 32'(model.used[0]) || used[2] !== 32'(model.used[2]) || used[3] !== 32'd0 ||
+        used[1] < 32'd2 || used[1] > 32'd41) begin
+      fail($sformatf("%s: USED_SLOTS read %0d %0d %0d %0d before the fault", where, used[0], used[1], used[2], used[3]));
+    end
+
+    // the fault
+    rail_fail(where, seen);
+    cycles(10);
+    model.fault_window = 0;
+    if (!seen) begin
+      directed_mode = 0;
+      rail_recover();
+      return;
+    end
+    reg_expect(REG_STATUS, 32'h50, '1, $sformatf("%s: STATUS after the fault", where));
+    reg_expect(REG_CTRL, stop_first ? 32'h0 : 32'h1, '1, $sformatf("%s: CTRL after the fault", where));
+
+    // bits 5:0 ignore writes, and RAIL_FAULT ignores a 0
+    reg_write(REG_STATUS, 32'hFFFF_FFBF, where);
+    rail_recover();
+    expect_held_off(1000, 32'h50, $sformatf("%s: off while RAIL_FAULT is set", where));
+
+    // the bypass goes on, and so do ordered headers, which now count in ORDERED_OFF
+    for (int index = 0; index < 6; index++) begin
+      send_in_order(1954 + index % 4, 1);
+      send_in_order(first_peer + 3, 1);
+    end
+    map_rail_peers(first_peer);
+    reg_write(REG_STATUS, 32'h40, where);
+    if (stop_first) begin
+      expect_held_off(600, 32'h10, $sformatf("%s: off with RAIL_FAULT cleared and SLICES_ON low", where));
+      reg_write(REG_CTRL, 32'h1, where);
+    end
+
+    // restoring ends only once the merge has passed on what it took from the slices
+    wait_good(1, 20000, where);
+    cycles(300);
+    reg_expect(REG_STATUS, 32'h11, '1, $sformatf("%s: restoring while the merge holds slice headers", where));
+    lane_mode = LANES_READY;
+    status_wait(32'h7, 32'h47, $sformatf("%s: back on", where));
+    model.in_service = 1;
+    traffic_settle(where);
+
+    // what the slices held
+    reg_read(REG_ORDERED_OFF, data);
+    lost_window = model.window_check(longint'(data));
+    delivered = 0;
+    for (int offset = 0; offset <= 40; offset++) begin
+      if (released_tag.exists(offset == 0 ? head_tag : drain_tag + 32'(offset - 1))) begin
+        if (delivered != offset) begin
+          fail($sformatf("%s: seq %0d of the drain left after a gap", where, base + 16'(offset)));
+        end
+        delivered++;
+      end
+    end
+    missing = model.fault_missing();
+    if (missing != 41 - delivered) begin
+      fail($sformatf("%s: %0d headers owed by the slices were lost, %0d of them outside the stalled drain",
+                     where, missing, missing - (41 - delivered)));
+    end
+    uncounted = (41 - delivered) - (int'(used[1]) - 1);
+    $display("INFO %s: of the drain of 41, %0d left through the merge, %0d were still in the chain and %0d were lost uncounted",
+             where, delivered, int'(used[1]) - 1, uncounted);
+    $display("INFO %s: LOST adds %0d used slots and %0d ops in or held for slice 1", where, used_total, lost_window);
+    if (delivered < 5) begin
+      fail($sformatf("%s: only %0d headers of the drain left, where the merge queue of slice 1 held 5", where, delivered));
+    end
+    if (uncounted < 0 || uncounted > UNCOUNTED_PER_SLICE) begin
+      fail($sformatf("%s: %0d headers lost uncounted in slice 1, at most %0d may be", where, uncounted, UNCOUNTED_PER_SLICE));
+    end
+    if (lost_window < 9) begin
+      fail($sformatf("%s: only %0d resends were in slice 1 or held for it", where, lost_window));
+    end
+    model.lost = used_total + longint'(lost_window);
+    model.purge_maybe();
+    directed_mode = 0;
+    call(CALL_COUNTERS, where);
+
+    // ordered traffic again, with the rewritten entries
+    ordered_blocks(first_peer, 4, 2);
+    traffic_settle($sformatf("%s, traffic after", where));
+  endtask
+
+  // The slices clear their tables for 128 cycles after the reset hold, with the data clamp still closed.
+  // Ordered headers go to the bypass meanwhile, and nothing is sent to the slices.
+  task automatic rail_fault_initializing();
+    bit seen;
+    string where;
+    where = "rail fault in initializing";
+    call(CALL_POWER_DOWN, where);
+    call(CALL_COUNTERS, where);
+    map_rail_peers(1520);
+    wait_good(0, 2000, where);
+    lane_mode = LANES_RANDOM;
+    lane_ready_pct = 70;
+    for (int index = 0; index < 80; index++) begin
+      send_in_order(index % 2 ? 1520 + index % 8 / 2 : 1950 + index % 8, 1);
+    end
+    reg_write(REG_CTRL, 32'h1, where);
+    wait_good(1, 5000, where);
+    cycles(45);
+    rail_fail(where, seen);
+    if (!seen) begin
+      rail_recover();
+      return;
+    end
+    reg_expect(REG_STATUS, 32'h50, '1, $sformatf("%s: STATUS after the fault", where));
+    rail_recover();
+    for (int index = 0; index < 80; index++) begin
+      send_in_order(index % 2 ? 1520 + index % 8 / 2 : 1950 + index % 8, 1);
+    end
+    traffic_settle(where);
+    call(CALL_COUNTERS, where);
+    map_rail_peers(1520);
+    bring_up_after_fault(where);
+    ordered_blocks(1520, 4, 2);
+    traffic_settle($sformatf("%s, traffic after", where));
+  endtask
+
+  // After a fault the sequencer waits in restoring until the merge has passed on what it took from the
+  // slices. A low pwr_vddr_good in restoring, in the reset hold or in that wait, only starts the hold again:
+  // no fault, and the rail stays requested.
+  task automatic rail_low_in_restoring();
+    logic [31:0] data;
+    int falls;
+    int missing;
+    bit seen;
+    string where;
+    where = "pwr_vddr_good low in restoring";
+    map_rail_peers(1530);
+    lane_mode = LANES_STOPPED;
+    for (int index = 0; index < 16; index++) begin
+      send_in_order(1530 + index % 4, 1);
+    end
+    for (int index = 0; index < 4; index++) begin
+      send_in_order(1950 + index, 1);
+    end
+    cycles(80);
+    rail_fail(where, seen);
+    if (!seen) begin
+      rail_recover();
+      return;
+    end
+    reg_expect(REG_STATUS, 32'h50, '1, $sformatf("%s: STATUS after the fault", where));
+    rail_recover();
+    map_rail_peers(1530);
+    regulator_rise_ns = 600;
+    falls = vddr_en_falls;
+    reg_write(REG_STATUS, 32'h40, where);
+    wait_good(1, 5000, where);
+    cycles(8);
+    rail_force_low = 1;
+    #(60.0);
+    rail_force_low = 0;
+    cycles(200);
+    reg_expect(REG_STATUS, 32'h11, '1, $sformatf("%s: restoring while the merge holds slice headers", where));
+    rail_force_low = 1;
+    #(60.0);
+    rail_force_low = 0;
+    cycles(40);
+    reg_expect(REG_STATUS, 32'h11, '1, $sformatf("%s: restoring after pwr_vddr_good fell again", where));
+    if (vddr_en_falls != falls) begin
+      fail($sformatf("%s: pwr_vddr_en fell", where));
+    end
+    lane_mode = LANES_READY;
+    status_wait(32'h7, 32'h47, where);
+    model.in_service = 1;
+    regulator_rise_ns = 300;
+    traffic_settle(where);
+    missing = model.fault_missing();
+    reg_read(REG_LOST, data);
+    if (missing < int'(data) || missing > int'(data) + SLICES * UNCOUNTED_PER_SLICE) begin
+      fail($sformatf("%s: %0d headers of the slices lost with LOST at %0d", where, missing, data));
+    end
+    model.lost = longint'(data);
+    model.purge_maybe();
+    call(CALL_COUNTERS, where);
+    ordered_blocks(1530, 4, 2);
+    traffic_settle($sformatf("%s, traffic after", where));
+  endtask
+
+  // Low pulses of pwr_vddr_good with in-order traffic of every slice in flight behind held lanes. A pulse is
+  // either missed, and nothing changes, or seen, and then it is a rail fault like any other. The last one
+  // lasts three cycles, so it must be seen.
+  task automatic rail_pulses();
+    real width[5] = '{0.3, 0.3, 1.112, 1.112, 3.336};
+    real phase[5] = '{0.1, 0.4, 0.2, 0.45, 0.3};
+    logic [31:0] data;
+    int falls;
+    int missing;
+    longint start;
+    bit seen;
+    string where;
+    map_rail_peers(1540);
+    for (int pulse = 0; pulse < 5; pulse++) begin
+      where = $sformatf("pulse of %0.3f ns, %0.2f ns after a falling edge", width[pulse], phase[pulse]);
+      lane_mode = LANES_STOPPED;
+      for (int index = 0; index < 48; index++) begin
+        send_in_order(1540 + index % 4, 1);
+      end
+      for (int index = 0; index < 24; index++) begin
+        send_in_order(1950 + index % 8, 1);
+      end
+      while (send_header.size() > 0 && send_kind.size() > 0) begin
+        cycles(1);
+      end
+      cycles(40);
+      falls = vddr_en_falls;
+      @(negedge core_clk);
+      start = core_edges;
+      #(phase[pulse]);
+      rail_force_low = 1;
+      #(width[pulse]);
+      rail_force_low = 0;
+      cycles(FAULT_EDGES + 2);
+      seen = vddr_en_falls != falls;
+      $display("INFO %s: %0s", where, seen ? "seen" : "missed");
+      if (!seen && width[pulse] > 2.0 * core_period) begin
+        fail($sformatf("%s: a low of more than a core_clk cycle was missed", where));
+      end
+      lane_mode = LANES_RANDOM;
+      lane_ready_pct = 60;
+      if (!seen) begin
+        reg_expect(REG_STATUS, 32'h03, 32'h63, $sformatf("%s, missed", where));
+        traffic_settle($sformatf("%s, missed", where));
+        continue;
+      end
+      if (vddr_en_fell_at - start > FAULT_EDGES) begin
+        fail($sformatf("%s: pwr_vddr_en fell %0d edges after the pulse began", where, vddr_en_fell_at - start));
+      end
+      model.rail_fault();
+      reg_expect(REG_STATUS, 32'h50, '1, $sformatf("%s: STATUS after the fault", where));
+      traffic_settle(where);
+      missing = model.fault_missing();
+      reg_read(REG_LOST, data);
+      $display("INFO %s: %0d headers of the slices lost, LOST %0d", where, missing, data);
+      if (missing < int'(data) || missing > int'(data) + SLICES * UNCOUNTED_PER_SLICE) begin
+        fail($sformatf("%s: %0d headers of the slices lost with LOST at %0d", where, missing, data));
+      end
+      model.lost = longint'(data);
+      model.purge_maybe();
+      call(CALL_COUNTERS, where);
+      rail_recover();
+      map_rail_peers(1540);
+      bring_up_after_fault(where);
+    end
+    traffic_settle("pulses");
+  endtask
+
+  // A write of 1 to RAIL_FAULT in the cycle of a fault leaves it set. An APB request reaches the registers
+  // at a fixed core_clk edge after an apb_clk falling edge of a given phase to core_clk. That edge is found
+  // from a CTRL write in off, where SLICES_ON raises pwr_vddr_en at the edge after the one that writes it,
+  // and faults are then placed one edge before, at and one edge after STATUS writes of the same phase.
+  task automatic rail_clear_race();
+    real reference_phase;
+    real phase;
+    longint request_edge;
+    longint first;
+    logic [31:0] data;
+    bit error;
+    bit ended;
+    bit seen_same;
+    int offset;
+    int waited;
+    string where;
+    where = "RAIL_FAULT clear against a fault";
+    call(CALL_POWER_DOWN, where);
+    call(CALL_COUNTERS, where);
+    wait_good(0, 2000, where);
+
+    // a phase that keeps apb_clk edges away from core_clk edges
+    do begin
+      @(negedge apb_clk);
+      reference_phase = $realtime - core_rise_ns;
+    end while (reference_phase < 0.05 || reference_phase > 0.25);
+    first = core_edges;
+    vddr_en_rose_at = -1;
+    reg_transfer(1, REG_CTRL, 32'h1, 1, data, error, ended);
+    while (vddr_en_rose_at < 0 && core_edges - first < 2000) begin
+      cycles(1);
+    end
+    request_edge = vddr_en_rose_at - 1 - first;
+    $display("INFO %s: a request at phase %0.3f ns acts at core_clk edge %0d", where, reference_phase, request_edge);
+    if (!ended || error || vddr_en_rose_at < 0) begin
+      fail($sformatf("%s: CTRL write ended %0d, pslverr %0d, pwr_vddr_en did not rise", where, ended, error));
+    end
+    status_wait(32'h7, 32'h47, where);
+    model.in_service = 1;
+
+    seen_same = 0;
+    for (int attempt = -1; attempt <= 1; attempt++) begin
+      waited = 0;
+      do begin
+        @(negedge apb_clk);
+        phase = $realtime - core_rise_ns;
+        waited++;
+      end while ((phase > reference_phase + 0.002 || phase < reference_phase - 0.002) && waited < 2000);
+      first = core_edges;
+      vddr_en_fell_at = -1;
+      fork
+        reg_transfer(1, REG_STATUS, 32'h40, 1, data, error, ended);
+        begin
+          while (core_edges < first + request_edge + longint'(attempt) - FAULT_EDGES) begin
+            @(negedge core_clk);
+          end
+          rail_force_low = 1;
+        end
+      join
+      while (vddr_en_fell_at < 0 && core_edges - first < 2000) begin
+        cycles(1);
+      end
+      model.rail_fault();
+      offset = int'(vddr_en_fell_at - first - request_edge);
+      reg_read(REG_STATUS, data);
+      $display("INFO %s: fault %0d edges after the clear, RAIL_FAULT %0d", where, offset, data[6]);
+      if (waited >= 2000 || !ended || error || vddr_en_fell_at < 0) begin
+        fail($sformatf("%s: the race was not set up (%0d apb_clk edges, ended %0d, pslverr %0d)", where, waited, ended, error));
+      end
+      if (offset == 0) begin
+        seen_same = 1;
+      end
+      if (data[6] !== (offset >= 0)) begin
+        fail($sformatf("%s: fault at edge %0d of a clear, RAIL_FAULT reads %0d", where, offset, data[6]));
+      end
+      rail_recover();
+      if (data[6]) begin
+        bring_up_after_fault(where);
+      end else begin
+        status_wait(32'h7, 32'h47, where);
+        model.in_service = 1;
+      end
+    end
+    if (!seen_same) begin
+      fail($sformatf("%s: no fault fell in the cycle of a clear", where));
+    end
+    call(CALL_COUNTERS, where);
+  endtask
+
+  // one case alone with +rail=NAME, else all in turn
+  task automatic rail_cases(input string only);
+    for (int stop_first = 0; stop_first < 2; stop_first++) begin
+      if (only == "" || only == (stop_first ? "stopping" : "on")) begin
+        rail_fault_stalled(stop_first);
+      end
+    end
+    if (only == "" || only == "initializing") begin
+      rail_fault_initializing();
+    end
+    if (only == "" || only == "restoring") begin
+      rail_low_in_restoring();
+    end
+    if (only == "" || only == "pulses") begin
+      rail_pulses();
+    end
+    if (only == "" || only == "race") begin
+      rail_clear_race();
+    end
+  endtask
+
   task automatic test_power();
     logic [31:0] data;
     bit seen_restoring;
     bit seen_initializing;
     real start;
-    deadline_ns = 250000.0;
+    deadline_ns = 400000.0;
+    if ($value$plusargs("rail=%s", rail_case)) begin
+      start_unit(1);
+    end else begin
+      test_power_cycles();
+    end
+    rail_cases(rail_case);
+    settle_and_check("rail faults");
+    finish_run(rail_case == "" ? 2000 : 0);
+  endtask
+
+  task automatic test_power_cycles();
+    logic [31:0] data;
+    bit seen_restoring;
+    bit seen_initializing;
+    real start;
     regulator_rise_ns = 600;
     regulator_fall_ns = 400;
     start_unit(1);
@@ -1568,7 +2217,6 @@
     rewrite_all(500, 8, 80);
     ordered_blocks(500, 8, 4);
     settle_and_check("after the quick return");
-    finish_run(2000);
   endtask
 
   // MBIST through the TAP, and the TAP with tck parked at power-up
@@ -1750,6 +2398,31 @@
     end
     apb_expect(REG_MBIST, 32'h1E03, 32'h1FFF, "MBIST register after the second run");
 
+    // a rail fault while the slices run their march ends the run with every slice not run
+    pulse_core_reset();
+    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
+    call(CALL_POWER_UP, "MBIST with a rail fault");
+    tap_load(IR_BYPASS);
+    tap_load(IR_MBIST_RUN);
+    waited = 0;
+    do begin
+      reg_read(REG_MBIST, data);
+      waited++;
+    end while (!data[0] && waited < 50);
+    cycles(100);
+    rail_fail("rail fault during MBIST", error);
+    waited = 0;
+    do begin
+      apb_cycles(50);
+      reg_read(REG_MBIST, data);
+      waited++;
+    end while (!data[1] && waited < 200);
+    if (data[12:0] !== 13'h1E03) begin
+      fail($sformatf("MBIST with a rail fault in the slices' march ends with %h, expected 1E03", data[12:0]));
+    end
+    reg_expect(REG_STATUS, 32'h50, '1, "STATUS after a rail fault during MBIST");
+    rail_recover();
+
     // headers accepted up to the MBIST start leave before the bypass macros are tested
     seen_stage = 0;
     for (int offset = 0; offset < 4; offset++) begin
@@ -2074,6 +2747,14 @@
       tap_after_reset($sformatf("offset %0d: first scan after trst_n", offset));
     end
 
+    // rst_n in every power state, with core_clk stopped and running
+    for (int state = 0; state < 5; state++) begin
+      for (int stopped = 0; stopped < 2; stopped++) begin
+        reach_power_state(state, stopped);
+        reset_in_state(stopped, $sformatf("rst_n in power state %0d, core_clk %s", state, stopped ? "stopped" : "running"));
+      end
+    end
+
     // the unit still works
     bring_up_traffic();
     lane_mode = LANES_RANDOM;
@@ -2082,6 +2763,97 @@
     finish_run(1000);
   endtask
 
+  // 0 off (after a rail fault when asked), 1 restoring, 2 initializing, 3 on, 4 stopping
+  task automatic reach_power_state(input int state, input bit after_fault);
+    bit seen;
+    regulator_rise_ns = state == 1 ? 3000 : 300;
+    wait_good(0, 2000, "before a power state");
+    if (state == 0 && !after_fault) begin
+      return;
+    end
+    if (state == 0 || state >= 3) begin
+      call(CALL_POWER_UP, "before rst_n");
+    end else begin
+      reg_write(REG_CTRL, 32'h1, "before rst_n");
+    end
+    if (state >= 3) begin
+      clear_owners();
+      map_peers(4, 700 + state * 10, 1);
+      lane_mode = state == 3 ? LANES_RANDOM : LANES_STOPPED;
+      random_traffic(300, state == 3 ? 15 : 0, state == 3);
+      cycles(200);
+    end
+    case (state)
+      0: begin
+        rail_fail("rail fault before rst_n", seen);
+        reg_expect(REG_STATUS, 32'h50, '1, "STATUS after a rail fault, before rst_n");
+      end
+      1: begin
+        reg_expect(REG_STATUS, 32'h11, 32'h73, "restoring before rst_n");
+      end
+      2: begin
+        wait_good(1, 5000, "initializing before rst_n");
+        cycles(40);
+      end
+      4: begin
+        reg_write(REG_CTRL, 32'h0, "stopping before rst_n");
+        reg_expect(REG_STATUS, 32'h33, 32'h73, "stopping before rst_n");
+      end
+      default: begin
+      end
+    endcase
+  endtask
+
+  // Which clamp is closed cannot be seen at the ports while the slices' outputs are defined, so this checks
+  // what the ports show: the rail request and the release valids fall with rst_n itself, with or without
+  // core_clk, and the unit answers its first APB access after the reset.
+  task automatic reset_in_state(input bit clock_stopped, input string where);
+    logic [31:0] data;
+    bit error;
+    bit ended;
+    real asserted_ns;
+    int waited;
+    @(negedge core_clk);
+    if (clock_stopped) begin
+      core_clk_hold = 1;
+      #(core_period + 5.0);
+    end else begin
+      #(core_period / 4.0);
+    end
+    rst_n = 0;
+    asserted_ns = $realtime;
+    #0.1;
+    if (pwr_vddr_en !== 1'b0 || rel0_valid === 1'b1 || rel1_valid === 1'b1 || arr_ready === 1'b1) begin
+      fail($sformatf("%s: pwr_vddr_en %b, rel0_valid %b, rel1_valid %b, arr_ready %b just after rst_n", where,
+                     pwr_vddr_en, rel0_valid, rel1_valid, arr_ready));
+    end
+    if (clock_stopped) begin
+      #(CORE_RESET_NS / 2.0);
+      if (pwr_vddr_en !== 1'b0 || rel0_valid === 1'b1 || rel1_valid === 1'b1 || arr_ready === 1'b1) begin
+        fail($sformatf("%s: an output rose while core_clk was stopped", where));
+      end
+      core_clk_hold = 0;
+    end
+    while ($realtime - asserted_ns < CORE_RESET_NS) begin
+      @(negedge apb_clk);
+    end
+    rst_n = 1;
+    reg_transfer(0, REG_ID, 0, 1, data, error, ended);
+    if (!ended || error || data !== ID_VALUE) begin
+      fail($sformatf("%s: ID read in the first cycle after rst_n returned %h, pslverr %0d", where, data, error));
+    end
+    reg_expect(REG_STATUS, 32'h0, '1, $sformatf("%s: STATUS after rst_n", where));
+    reg_expect(REG_CTRL, 32'h0, '1, $sformatf("%s: CTRL after rst_n", where));
+    if (pwr_vddr_en !== 1'b0) begin
+      fail($sformatf("%s: pwr_vddr_en high after rst_n", where));
+    end
+    rail_force_low = 0;
+    regulator_rise_ns = 300;
+    wait_arrival_ready(TABLE_CLEAR_CYCLES + 400, waited);
+    lane_mode = LANES_READY;
+    traffic_settle(where);
+  endtask
+
   // L5 and the FIFO reset fixes: apb_rst_n while a peer write waits behind held lanes
   task automatic block_slice_zero(input int peer);
     int low;
diff -ruN a/tb/rob_tb_pkg.sv b/tb/rob_tb_pkg.sv
--- a/tb/rob_tb_pkg.sv
+++ b/tb/rob_tb_pkg.sv
@@ -95,6 +95,13 @@
     int unsure_peer[$];
     longint unsure_released[logic [63:0]];
 
+    // Around a rail fault the distributor's cut between slices and bypass is not
+    // seen at the ports, and a slice's headers may be lost with the rail.
+    bit fault_window;
+    logic [63:0] window_tag[$];
+    int window_peer[$];
+    logic [63:0] fault_tag[$];
+
     longint release_serial;
     longint accepted_total;
     longint released_total;
@@ -108,6 +115,7 @@
       clear_all();
       exact_slots = 0;
       maybe_mode = 0;
+      fault_window = 0;
       outstanding = 0;
       errors = 0;
       shown = 0;
@@ -165,7 +173,7 @@
       return int'(value[2:1]) * LOCALS + int'(value[11:3]);
     endfunction
 
-    function void expect_release(logic [95:0] hdr, int route, longint cycle, int location = -1);
+    function void expect_release(logic [95:0] hdr, int route, longint cycle, int location = -1, bit maybe = 0);
       expect_t item;
       int peer;
       peer = int'(hdr[90:80]);
@@ -174,13 +182,13 @@
       end
       item.hdr = hdr;
       item.route = route;
-      item.maybe = maybe_mode;
+      item.maybe = maybe_mode | maybe;
       item.accepted = cycle;
       item.location = location;
       if (location >= 0) begin
         recent_release[location * 65536 + int'(hdr[79:64])] = 0;
       end
-      if (!maybe_mode) begin
+      if (!item.maybe) begin
         outstanding++;
       end
       book[hdr[63:0]] = item;
@@ -194,7 +202,12 @@
       peer = int'(hdr[90:80]);
       entry = table_entry[peer];
       accepted_total++;
-      if (entry[0] && in_service && route_unsure) begin
+      if (entry[0] && fault_window) begin
+        ordered_accepted++;
+        window_tag.push_back(hdr[63:0]);
+        window_peer.push_back(peer);
+        expect_release(hdr, ROUTE_UNSURE, cycle, -1, 1);
+      end else if (entry[0] && in_service && route_unsure) begin
         ordered_accepted++;
         unsure_tag.push_back(hdr[63:0]);
         unsure_peer.push_back(peer);
@@ -393,6 +406,86 @@
       in_service = 0;
     endfunction
 
+    function void window_begin();
+      window_tag.delete();
+      window_peer.delete();
+      unsure_released.delete();
+      fault_window = 1;
+    endfunction
+
+    // rail fault seen: every header still owed by a slice may be lost from here on
+    function void rail_fault();
+      fault_tag.delete();
+      foreach (book[tag]) begin
+        if (book[tag].route < SLICES && !book[tag].maybe) begin
+          book[tag].maybe = 1;
+          outstanding--;
+          fault_tag.push_back(tag);
+        end
+      end
+      clear_slices();
+      in_service = 0;
+    endfunction
+
+    // headers owed by a slice at the fault that never left
+    function int fault_missing();
+      int count;
+      count = 0;
+      foreach (fault_tag[index]) begin
+        if (book.exists(fault_tag[index])) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    // The window splits at the fault edge into a prefix sent to the slices, which
+    // may be lost, and a suffix sent to the bypass, which is not. ORDERED_OFF
+    // gives the split. Returns the prefix headers that never left.
+    function int window_check(longint counted_off);
+      int total;
+      int to_slices;
+      int missing;
+      longint sure_off;
+      total = window_tag.size();
+      sure_off = ordered_off;
+      to_slices = total - int'(counted_off - sure_off);
+      fault_window = 0;
+      if (to_slices < 0 || to_slices > total) begin
+        fail($sformatf("ORDERED_OFF %0d does not fit the %0d ordered headers around the rail fault (%0d sure)",
+                       counted_off, total, sure_off));
+        return 0;
+      end
+      missing = 0;
+      for (int index = 0; index < total; index++) begin
+        if (!unsure_released.exists(window_tag[index])) begin
+          if (index >= to_slices) begin
+            fail($sformatf("header %0d of the rail fault window went to the bypass and was never released", index));
+          end else begin
+            missing++;
+          end
+        end
+      end
+      for (int part = 0; part < 2; part++) begin
+        longint last[int];
+        for (int index = part ? to_slices : 0; index < (part ? total : to_slices); index++) begin
+          int peer;
+          peer = window_peer[index];
+          if (!unsure_released.exists(window_tag[index])) begin
+            continue;
+          end
+          if (last.exists(peer) && unsure_released[window_tag[index]] < last[peer]) begin
+            fail($sformatf("peer %0d left out of order around the rail fault", peer));
+          end
+          last[peer] = unsure_released[window_tag[index]];
+        end
+      end
+      $display("INFO rail fault window: %0d ordered headers, %0d went to the slices and %0d of them were lost",
+               total, to_slices, missing);
+      ordered_off = counted_off;
+      return missing;
+    endfunction
+
     // release handshake; returns the source, or -1
     function int release_seen(logic [95:0] hdr, int lane, longint cycle);
       logic [63:0] tag;
diff -ruN a/tb/rob_tb_regulator.sv b/tb/rob_tb_regulator.sv
--- a/tb/rob_tb_regulator.sv
+++ b/tb/rob_tb_regulator.sv
@@ -1,5 +1,6 @@
 module rob_tb_regulator (
   input  logic enable,
+  input  logic force_low,
   input  int   rise_ns,
   input  int   fall_ns,
   output logic good
@@ -8,10 +9,7 @@
   real high_since = 0.0;
   real low_since = 0.0;
   logic enable_seen = 0;
-
-  initial begin
-    good = 0;
-  end
+  logic rail_good = 0;
 
   // The rail comes up rise_ns after the request and, like a real regulator with
   // its output capacitance, stays good until the request has been low for fall_ns.
@@ -25,11 +23,14 @@
       end
     end
     if (enable_seen === 1'b1 && $realtime - high_since >= real'(rise_ns)) begin
-      good = 1;
+      rail_good = 1;
     end
     if (enable_seen !== 1'b1 && $realtime - low_since >= real'(fall_ns)) begin
-      good = 0;
+      rail_good = 0;
     end
   end
 
+  // force_low stands for a rail failure or a glitch on the good signal, whatever the request
+  assign good = rail_good & (force_low !== 1'b1);
+
 endmodule
