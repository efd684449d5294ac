diff -ruN a/rtl/top/rob_distributor.sv b/rtl/top/rob_distributor.sv
--- a/rtl/top/rob_distributor.sv
+++ b/rtl/top/rob_distributor.sv
@@ -23,6 +23,9 @@
   output logic [95:0] bypass_hdr,
   input  logic        bypass_room,
 
+  output logic [3:0][3:0] credit_count,
+  output logic [1:0]  held_count,
+
   output logic        ordered_off,
   output logic        slices_quiet,
   output logic        empty
@@ -54,7 +57,6 @@
   logic [1:0][WIDTH-1:0] hold_item;
   logic             hold_older;
   logic [3:0]       held_for;
-  logic [3:0][3:0]       credit_count;
   logic [3:0]       credit_ok;
 
   logic [1:0]       hold_ready;
@@ -196,7 +198,8 @@
   end
 
   // status
-  assign room  = (hold_valid == 2'd0) & bypass_room;
+  assign held_count = 2'(hold_valid[0]) + 2'(hold_valid[1]);
+  assign room       = (hold_valid == 2'd0) & bypass_room;
   assign empty = (bus_valid == 4'd0) & (hold_valid == 2'd0) & !bypass_valid;
 
   always_comb begin
diff -ruN a/rtl/top/rob_mbist.sv b/rtl/top/rob_mbist.sv
--- a/rtl/top/rob_mbist.sv
+++ b/rtl/top/rob_mbist.sv
@@ -7,6 +7,7 @@
   input  logic         tap_request,
   input  logic         slices_in_service,
   input  logic         top_quiet,
+  input  logic         rail_fault_event,
 
   output logic         started,
   output logic         done,
@@ -181,6 +182,12 @@
         end
       endcase
     end
+
+    // a rail fault ends the slices' part of a run that has started and not yet reached done
+    if (!reset && rail_fault_event && started && !done) begin
+      not_run   <= 4'hF;
+      slice_run <= 4'd0;
+    end
   end
 
   // macro ports from flops
diff -ruN a/rtl/top/rob_merge.sv b/rtl/top/rob_merge.sv
--- a/rtl/top/rob_merge.sv
+++ b/rtl/top/rob_merge.sv
@@ -65,9 +65,10 @@
   endfunction
 
   // slice queues
+  // They hold top-domain data, so a slice reset leaves them to drain and only a core reset clears them.
   for (genvar s = 0; s < 4; s++) begin : g_queue
     always_ff @(posedge clk) begin
-      if (reset || slice_reset) begin
+      if (reset) begin
         queue_count[s]   <= 3'd0;
         write_pointer[s] <= 3'd0;
         read_pointer[s]  <= 3'd0;
diff -ruN a/rtl/top/rob_power.sv b/rtl/top/rob_power.sv
--- a/rtl/top/rob_power.sv
+++ b/rtl/top/rob_power.sv
@@ -6,6 +6,7 @@
   input  logic        test_mode,
 
   input  logic        slices_on,
+  input  logic        rail_fault_clear,
   input  logic        pwr_vddr_good,
   output logic        pwr_vddr_en,
 
@@ -14,6 +15,8 @@
   input  logic        distributor_quiet,
   input  logic        merge_quiet,
   input  logic [8:0]  used_slots [4],
+  input  logic [3:0][3:0] credit_count,
+  input  logic [1:0]  held_count,
 
   output logic        slice_rst_n,
   output logic        slice_reset,
@@ -27,7 +30,9 @@
   output logic        all_init_done,
   output logic        all_idle,
   output logic        lost_valid,
-  output logic [10:0] lost_amount
+  output logic [10:0] lost_amount,
+  output logic        rail_fault,
+  output logic        fault_seen
 );
 
   localparam logic [2:0] STATE_OFF          = 3'd0;
@@ -53,6 +58,14 @@
   logic        vddr_en_gated;
   logic        unit_quiet;
   logic [10:0] used_total;
+  logic        fault;
+  logic        fault_counted;
+  logic        slices_wanted;
+  logic [5:0]  dropped_ops;
+  logic [5:0]  dropped_q;
+  logic [10:0] used_total_q;
+  logic        data_clamp_hold;
+  logic        status_clamp_hold;
 
   rob_sync u_good_sync (
     .clk      (clk),
@@ -76,6 +89,41 @@
     end
   end
 
+  // ops sent to a slice and not yet credited, and ops held for one, are lost with slice reset
+  always_comb begin
+    dropped_ops = 6'(held_count);
+    for (int s = 0; s < 4; s++) begin
+      dropped_ops = dropped_ops + 6'(4'(4'd8 - credit_count[s]));
+    end
+  end
+
+  // a low rail in initializing, on or stopping is a fault; a fault blocks the next bring-up until cleared
+  assign fault         = !vddr_good & (state >= STATE_INITIALIZING);
+  assign slices_wanted = slices_on & !rail_fault;
+
+  // The counts are copied at the edge after the fault, before slice reset clears the credit counts, and
+  // summed into LOST at the next edge.
+  always_ff @(posedge clk) begin
+    used_total_q <= used_total;
+    dropped_q    <= dropped_ops;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      rail_fault    <= 1'b0;
+      fault_seen    <= 1'b0;
+      fault_counted <= 1'b0;
+    end else begin
+      fault_seen    <= fault;
+      fault_counted <= fault_seen;
+      if (fault) begin
+        rail_fault <= 1'b1;
+      end else if (rail_fault_clear) begin
+        rail_fault <= 1'b0;
+      end
+    end
+  end
+
   // sequencer: SLICES_ON is acted on in off and on only, and a stop once begun ends in off
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -93,7 +141,7 @@
       case (state)
         STATE_OFF: begin
           hold_count <= 5'd0;
-          if (slices_on && !vddr_good) begin
+          if (slices_wanted && !vddr_good) begin
             vddr_en_q <= 1'b1;
             state     <= STATE_RESTORING;
           end
@@ -102,9 +150,12 @@
           if (!vddr_good) begin
             hold_count <= 5'd0;
           end else if (hold_count == RESET_HOLD - 5'd1) begin
-            slice_rst_n    <= 1'b1;
-            status_clamp_q <= 1'b0;
-            state          <= STATE_INITIALIZING;
+            // the merge keeps its slice queues over a fault, and they must be empty before a slice sends again
+            if (merge_quiet) begin
+              slice_rst_n    <= 1'b1;
+              status_clamp_q <= 1'b0;
+              state          <= STATE_INITIALIZING;
+            end
           end else begin
             hold_count <= hold_count + 5'd1;
           end
@@ -117,7 +168,7 @@
         end
         STATE_ON: begin
           quiet_count <= 3'd0;
-          if (!slices_on) begin
+          if (!slices_wanted) begin
             state <= STATE_STOPPING;
           end
         end
@@ -137,6 +188,21 @@
           end
         end
       endcase
+
+      // rail fault
+      if (fault) begin
+        vddr_en_q      <= 1'b0;
+        slice_rst_n    <= 1'b0;
+        data_clamp_q   <= 1'b1;
+        status_clamp_q <= 1'b1;
+        state          <= STATE_OFF;
+      end
+
+      // the used-slot copies held the cycle before the fault was seen when they were summed
+      if (fault_counted) begin
+        lost_valid  <= 1'b1;
+        lost_amount <= used_total_q + 11'(dropped_q);
+      end
     end
   end
 
@@ -147,22 +213,43 @@
   assign power_state     = stopping ? 2'd3 : state[1:0];
 
   // scan patterns load these flops, so test_mode holds the clamps open and the rail on
-  assign test_mode_n = !test_mode;
+  // The clamps also close with the reset synchronizer's output, which falls with rst_n without a clock edge.
+  assign test_mode_n       = !test_mode;
+  assign data_clamp_hold   = data_clamp_q | !reset_sync_n;
+  assign status_clamp_hold = status_clamp_q | !reset_sync_n;
 
   AND2x2_ASAP7_75t_R u_data_clamp_gate (
-    .A (data_clamp_q),
+    .A (data_clamp_hold),
     .B (test_mode_n),
     .Y (data_isolate)
   );
 
   AND2x2_ASAP7_75t_R u_status_clamp_gate (
-    .A (status_clamp_q),
+    .A (status_clamp_hold),
     .B (test_mode_n),
     .Y (status_isolate)
   );
 
   assign vddr_en_gated = vddr_en_q & reset_sync_n;
 
+  // The constraints leave the reset synchronizer's paths through the clamp gates untimed, because its output
+  // rises only at the edge that also sets both clamp registers, while core reset is still high. A random
+  // power-up state is no reset, so the check waits for the first one.
+  logic checks_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (checks_armed && reset_sync_n && reset) begin
+      assert (data_clamp_q && status_clamp_q)
+        else $error("core reset released with a clamp register clear");
+    end
+  end
+
   OR2x2_ASAP7_75t_R u_vddr_gate (
     .A (vddr_en_gated),
     .B (test_mode),
diff -ruN a/rtl/top/rob_regs.sv b/rtl/top/rob_regs.sv
--- a/rtl/top/rob_regs.sv
+++ b/rtl/top/rob_regs.sv
@@ -24,6 +24,8 @@
   input  logic        stopping,
   input  logic        all_init_done,
   input  logic        all_idle,
+  input  logic        rail_fault,
+  output logic        rail_fault_clear,
   input  logic [12:0] mbist_status,
 
   input  logic [8:0]  used_slots [4],
@@ -99,7 +101,8 @@
         read_value = {31'd0, slices_on};
       end
       WORD_STATUS: begin
-        read_value = {26'd0, stopping, table_cleared, all_idle, all_init_done, power_state};
+        writable   = 1'b1;
+        read_value = {25'd0, rail_fault, stopping, table_cleared, all_idle, all_init_done, power_state};
       end
       WORD_MBIST: begin
         read_value = {19'd0, mbist_status};
@@ -127,6 +130,9 @@
 
   assign refused = !known | (request_write & !writable) | (peer_access & (!table_cleared | mbist_started));
 
+  // STATUS ignores writes but to RAIL_FAULT, which a 1 clears
+  assign rail_fault_clear = request_valid & request_write & (request_word == WORD_STATUS) & request_wdata[6];
+
   // access engine
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ruN a/rtl/top/rob_top.sv b/rtl/top/rob_top.sv
--- a/rtl/top/rob_top.sv
+++ b/rtl/top/rob_top.sv
@@ -112,6 +112,11 @@
   logic        all_idle;
   logic        lost_valid;
   logic [10:0] lost_amount;
+  logic        rail_fault;
+  logic        rail_fault_clear;
+  logic        fault_seen;
+  logic [3:0][3:0] credit_count;
+  logic [1:0]  held_count;
 
   // mbist
   logic        mbist_request;
@@ -275,6 +280,8 @@
     .bypass_valid    (bypass_in_valid),
     .bypass_hdr      (bypass_in_hdr),
     .bypass_room     (bypass_room),
+    .credit_count    (credit_count),
+    .held_count      (held_count),
     .ordered_off     (ordered_off),
     .slices_quiet    (distributor_quiet),
     .empty           (distributor_empty)
@@ -606,6 +613,8 @@
     .stopping           (stopping),
     .all_init_done      (all_init_done),
     .all_idle           (all_idle),
+    .rail_fault         (rail_fault),
+    .rail_fault_clear   (rail_fault_clear),
     .mbist_status       (mbist_status),
     .used_slots         (used_slots),
     .drop_late          (drop_late),
@@ -625,6 +634,7 @@
     .reset_sync_n      (reset_sync_n),
     .test_mode         (test_mode),
     .slices_on         (slices_on),
+    .rail_fault_clear  (rail_fault_clear),
     .pwr_vddr_good     (pwr_vddr_good),
     .pwr_vddr_en       (pwr_vddr_en),
     .init_done         (init_done),
@@ -632,6 +642,8 @@
     .distributor_quiet (distributor_quiet),
     .merge_quiet       (merge_quiet),
     .used_slots        (used_slots_q),
+    .credit_count      (credit_count),
+    .held_count        (held_count),
     .slice_rst_n       (slice_rst_n),
     .slice_reset       (slice_reset),
     .data_isolate      (data_isolate),
@@ -643,7 +655,9 @@
     .all_init_done     (all_init_done),
     .all_idle          (all_idle),
     .lost_valid        (lost_valid),
-    .lost_amount       (lost_amount)
+    .lost_amount       (lost_amount),
+    .rail_fault        (rail_fault),
+    .fault_seen        (fault_seen)
   );
 
   // test
@@ -670,6 +684,7 @@
     .tap_request       (mbist_request),
     .slices_in_service (route_to_slices),
     .top_quiet         (top_quiet),
+    .rail_fault_event  (fault_seen),
     .started           (mbist_started),
     .done              (mbist_done),
     .status            (mbist_status),
