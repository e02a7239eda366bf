diff --git a/model/fersmite_vp_model.py b/model/fersmite_vp_model.py
index c769228..03e1bf8 100644
--- a/model/fersmite_vp_model.py
+++ b/model/fersmite_vp_model.py
@@ -87,10 +87,12 @@ class Control:
     ready: bool = True
     mbist_active: bool = False
     store_disable: bool = False
+    bypass_disable: bool = False
 
     @staticmethod
     def from_word(word):
-        return Control(bool(word & 1), bool(word & 2), (word >> 4) & 0xF, store_disable=bool(word & 4))
+        return Control(bool(word & 1), bool(word & 2), (word >> 4) & 0xF, store_disable=bool(word & 4),
+                       bypass_disable=bool(word & 8))
 
     def lookups_on(self):
         return self.predict_enable and self.ready and not self.mbist_active
@@ -390,6 +392,8 @@ class Model:
             if kind == 1 and control.store_disable:
                 continue
             if distance <= lookup.rank:
+                if control.bypass_disable:
+                    continue
                 op = pending.ops[lookup.rank - distance]
                 producer = dict(valid=True, rob=op["rob"], preg=op["preg"], kind=op["kind"])
             else:
diff --git a/rtl/fersmite_vp.sv b/rtl/fersmite_vp.sv
index 0f8036f..009af6f 100644
--- a/rtl/fersmite_vp.sv
+++ b/rtl/fersmite_vp.sv
@@ -79,8 +79,9 @@ module fersmite_vp (
   logic [3:0]   threshold;
   logic         mbist_run;
   logic         store_disable;
+  logic         bypass_disable;
   logic         ctrl_req;
-  logic [7:0]   ctrl_word;
+  logic [8:0]   ctrl_word;
   logic         ctrl_ack;
   logic         snapshot_req;
   logic         snapshot_ack;
@@ -212,7 +213,8 @@ module fersmite_vp (
     .train_enable      (train_enable),
     .threshold         (threshold),
     .mbist_run         (mbist_run),
-    .store_disable     (store_disable)
+    .store_disable     (store_disable),
+    .bypass_disable    (bypass_disable)
   );
 
   fv_event_counters u_counters (
@@ -433,6 +435,7 @@ module fersmite_vp (
     .lk_dist           (lk_dist),
     .lk_kind           (lk_kind),
     .store_disable     (store_disable),
+    .bypass_disable    (bypass_disable),
     .pd_valid          (pd_valid),
     .pd_slot           (pd_slot),
     .pd_kind           (pd_kind),
diff --git a/rtl/fv_apb_slave.sv b/rtl/fv_apb_slave.sv
index d732cf9..3944bce 100644
--- a/rtl/fv_apb_slave.sv
+++ b/rtl/fv_apb_slave.sv
@@ -15,7 +15,7 @@ module fv_apb_slave (
   // core side
   input  logic         core_ready,
   output logic         ctrl_req,
-  output logic [7:0]   ctrl_word,
+  output logic [8:0]   ctrl_word,
   input  logic         ctrl_ack,
   output logic         snapshot_req,
   input  logic         snapshot_ack,
@@ -24,7 +24,7 @@ module fv_apb_slave (
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4656_0001;
-  localparam logic [7:0] CTRL_RESET = 8'h08;
+  localparam logic [8:0] CTRL_RESET = 9'h008;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -76,18 +76,18 @@ module fv_apb_slave (
   assign select_core = select_ctrl || select_mbist || select_counter;
 
   // register views
-  logic [7:0]  ctrl_copy;
+  logic [8:0]  ctrl_copy;
   logic        resend_due;
   logic        ctrl_busy;
   logic [31:0] ctrl_view;
   logic [31:0] status_view;
   logic [31:0] snapshot_view;
-  logic [7:0]  write_word;
+  logic [8:0]  write_word;
 
   assign ctrl_busy = ctrl_req || ctrl_ack_sync || resend_due;
-  assign ctrl_view = {23'd0, ctrl_copy[6], ctrl_copy[5:2], 1'b0, ctrl_copy[7], ctrl_copy[1:0]};
+  assign ctrl_view = {23'd0, ctrl_copy[6], ctrl_copy[5:2], ctrl_copy[8], ctrl_copy[7], ctrl_copy[1:0]};
   assign status_view = {30'd0, ctrl_busy, core_ready_sync};
-  assign write_word = {apb_pwdata[2], apb_pwdata[8], apb_pwdata[7:4], apb_pwdata[1:0]};
+  assign write_word = {apb_pwdata[3], apb_pwdata[2], apb_pwdata[8], apb_pwdata[7:4], apb_pwdata[1:0]};
 
   // the core side holds the snapshot stable from its acknowledge until the request falls
   assign snapshot_view = select_mbist ? {snapshot_mbist[21:20], 10'd0, snapshot_mbist[19:0]} : snapshot_counters[word[2:0]*32 +: 32];
diff --git a/rtl/fv_core_control.sv b/rtl/fv_core_control.sv
index 870c23f..ab48722 100644
--- a/rtl/fv_core_control.sv
+++ b/rtl/fv_core_control.sv
@@ -4,7 +4,7 @@ module fv_core_control (
 
   // control word from the apb side
   input  logic         ctrl_req,
-  input  logic [7:0]   ctrl_word,
+  input  logic [8:0]   ctrl_word,
   output logic         ctrl_ack,
 
   // snapshot to the apb side
@@ -27,11 +27,12 @@ module fv_core_control (
   output logic         train_enable,
   output logic [3:0]   threshold,
   output logic         mbist_run,
-  output logic         store_disable
+  output logic         store_disable,
+  output logic         bypass_disable
 );
 
   // threshold 2, everything else off
-  localparam logic [7:0] CTRL_RESET = 8'h08;
+  localparam logic [8:0] CTRL_RESET = 9'h008;
 
   logic ctrl_req_sync;
   logic snapshot_req_sync;
@@ -65,7 +66,7 @@ module fv_core_control (
   // Both handshakes acknowledge only once core_ready is set. A request still up from before a
   // core reset then waits until the apb side has seen core_ready fall and withdrawn it.
   logic ctrl_load;
-  logic [7:0] ctrl_copy;
+  logic [8:0] ctrl_copy;
 
   assign ctrl_load = ctrl_req_sync && !ctrl_ack && core_ready;
 
@@ -95,6 +96,15 @@ module fv_core_control (
     store_disable <= ctrl_copy[7];
   end
 
+  // three cycles later than the threshold, so that S6 judges a group by the same word as S3
+  logic [2:0] bypass_delay;
+
+  always_ff @(posedge core_clk) begin
+    bypass_delay <= {bypass_delay[1:0], ctrl_copy[8]};
+  end
+
+  assign bypass_disable = bypass_delay[2];
+
   // snapshot
   logic snapshot_load;
 
diff --git a/rtl/fv_crossbar.sv b/rtl/fv_crossbar.sv
index 8051c06..9e1d666 100644
--- a/rtl/fv_crossbar.sv
+++ b/rtl/fv_crossbar.sv
@@ -17,6 +17,9 @@ module fv_crossbar
   input  logic [LANES*ROB_BITS-1:0]           s5_rob,
   input  logic [LANES*RENAME_SLOT_BITS-1:0]   s5_slot,
 
+  // core copy of CTRL.bypass_disable, delayed to S6
+  input  logic                                bypass_disable,
+
   // window entries
   input  logic [DEPTH-1:0]                    entry_valid,
   input  logic [DEPTH*ENTRY_BITS-1:0]         entry_data,
@@ -97,6 +100,7 @@ module fv_crossbar
     logic                  present;
     logic [ROB_BITS-1:0]   age;
     logic                  older;
+    logic                  allowed;
     logic                  hit;
 
     always_comb begin
@@ -111,9 +115,11 @@ module fv_crossbar
     assign producer = candidate[ENTRY_BITS-1:0];
 
     // final checks
+    // the in-group disable gates the registered valid, where s6_window is 0 exactly for an in-group producer
+    assign allowed = s6_valid & ~(bypass_disable & ~s6_window);
     assign age = s6_rob - producer[ROB_BITS-1:0];
     assign older = !age[ROB_BITS-1] & (age[ROB_BITS-2:0] != '0);
-    assign hit = s6_valid & present & older & (producer[ENTRY_BITS-1] == s6_kind);
+    assign hit = allowed & present & older & (producer[ENTRY_BITS-1] == s6_kind);
 
     always_ff @(posedge core_clk) begin
       if (!core_reset_n) begin
diff --git a/rtl/fv_predict_path.sv b/rtl/fv_predict_path.sv
index 11d32a5..2eacbb7 100644
--- a/rtl/fv_predict_path.sv
+++ b/rtl/fv_predict_path.sv
@@ -33,6 +33,7 @@ module fv_predict_path
   input  logic [LANES*DIST_BITS-1:0]          lk_dist,
   input  logic [LANES-1:0]                    lk_kind,
   input  logic                                store_disable,
+  input  logic                                bypass_disable,
 
   // predictions
   output logic [LANES-1:0]                    pd_valid,
@@ -128,6 +129,7 @@ module fv_predict_path
     .s5_kind      (s5_kind),
     .s5_rob       (s5_rob),
     .s5_slot      (s5_slot),
+    .bypass_disable (bypass_disable),
     .entry_valid  (entry_valid),
     .entry_data   (entry_data),
     .pd_valid     (pd_valid),
diff --git a/tb/fersmite_vp_tb.sv b/tb/fersmite_vp_tb.sv
index c37bd3d..00bc2e5 100644
--- a/tb/fersmite_vp_tb.sv
+++ b/tb/fersmite_vp_tb.sv
@@ -1583,13 +1583,15 @@ module fersmite_vp_tb;
     scan_mode = 1'b0;
   endtask
 
-  // store disable
+  // store and bypass disable
   // Each lane takes the four roles in turn, one a group: a store and a load of its own group and a
   // store and a load of the group before. Lane 0 has no load ahead of it in its group, so its
   // second role is a load further back in the window. Set 0 trains every role to a counter of 3,
   // and set 1 to 5, 5, 15 and 15, so that every mix of two control words gives its own lanes.
-  logic [19:0] disable_pc [2][4][4];
-  int disable_counter [2][4];
+  // The bypass layout keeps lane 0 off the second role, so that every group holds all four roles,
+  // and set 2 trains them to 5, 15, 15 and 5, so that its lanes tell every mix of three bits.
+  logic [19:0] disable_pc [3][4][4];
+  int disable_counter [3][4];
   int disable_distance [4][4] = '{'{1, 4, 2, 3}, '{2, 1, 3, 4}, '{3, 1, 4, 5}, '{4, 1, 5, 6}};
   bit disable_kind [4] = '{1'b1, 1'b0, 1'b1, 1'b0};
   bit disable_on;
@@ -1599,34 +1601,71 @@ module fersmite_vp_tb;
   int disable_groups;
   int disable_cycle [512];
   logic [3:0] disable_seen [int];
+  bit bypass_layout;
+  int bypass_roles [6][4] = '{'{0, 1, 2, 3}, '{2, 3, 0, 1}, '{3, 0, 1, 2}, '{3, 2, 1, 0}, '{0, 1, 3, 2}, '{2, 3, 1, 0}};
+
+  function automatic int disable_period();
+    return bypass_layout ? 6 : 4;
+  endfunction
 
   function automatic int disable_role(input int rotation, input int lane);
-    return (lane + rotation) % 4;
+    return bypass_layout ? bypass_roles[rotation][lane] : (lane + rotation) % 4;
+  endfunction
+
+  // lane l has rank l + 1
+  function automatic bit disable_in_group(input int rotation, input int lane);
+    return disable_distance[lane][disable_role(rotation, lane)] <= lane + 1;
   endfunction
 
   function automatic logic [3:0] disable_lanes(input int set, input int rotation, input logic [3:0] threshold, input bit store_disable,
-                                               input bit enable);
+                                               input bit bypass_disable, input bit enable);
     logic [3:0] lanes;
     int role;
     for (int lane = 0; lane < 4; lane++) begin
       role = disable_role(rotation, lane);
-      lanes[lane] = enable && disable_counter[set][role] >= int'(threshold) && !(store_disable && disable_kind[role]);
+      lanes[lane] = enable && disable_counter[set][role] >= int'(threshold) && !(store_disable && disable_kind[role]) &&
+                    !(bypass_disable && disable_in_group(rotation, lane));
     end
     return lanes;
   endfunction
 
   function automatic logic [3:0] disable_expected(input int set, input int rotation, input logic [31:0] ctrl);
-    return disable_lanes(set, rotation, ctrl[7:4], ctrl[2], ctrl[0]);
+    return disable_lanes(set, rotation, ctrl[7:4], ctrl[2], ctrl[3], ctrl[0]);
+  endfunction
+
+  // the new word with the bits named in from_old (threshold, store_disable, bypass_disable) of the old
+  function automatic logic [31:0] disable_mix(input logic [31:0] old_word, input logic [31:0] new_word, input logic [2:0] from_old);
+    logic [31:0] word;
+    word = new_word;
+    if (from_old[0]) word[7:4] = old_word[7:4];
+    if (from_old[1]) word[2] = old_word[2];
+    if (from_old[2]) word[3] = old_word[3];
+    return word;
+  endfunction
+
+  // the bits that two words hold differently, in the order of disable_mix
+  function automatic logic [2:0] disable_differ(input logic [31:0] old_word, input logic [31:0] new_word);
+    return {old_word[3] != new_word[3], old_word[2] != new_word[2], old_word[7:4] != new_word[7:4]};
+  endfunction
+
+  function automatic string disable_mix_name(input logic [2:0] from_old);
+    string name;
+    name = "";
+    if (from_old[0]) name = "threshold";
+    if (from_old[1]) name = {name, name == "" ? "" : " and ", "store_disable"};
+    if (from_old[2]) name = {name, name == "" ? "" : " and ", "bypass_disable"};
+    return {name, " of the old word with the rest of the new"};
   endfunction
 
-  // lane l has rank l + 1
   function automatic logic [3:0] disable_window(input int rotation);
     logic [3:0] lanes;
-    for (int lane = 0; lane < 4; lane++) lanes[lane] = disable_distance[lane][disable_role(rotation, lane)] > lane + 1;
+    for (int lane = 0; lane < 4; lane++) lanes[lane] = !disable_in_group(rotation, lane);
     return lanes;
   endfunction
 
-  // the records of one cycle are those of one group, so their banks are all apart
+  // the records of one cycle take each role once, so their banks are all apart
+  // Training walks the plain rotation in either layout, so that each pair of lane and role gets
+  // exactly its number of records.
   task automatic disable_train(input int set, input int records [4]);
     int rounds;
     int role;
@@ -1635,7 +1674,7 @@ module fersmite_vp_tb;
     for (int round = 0; round < rounds; round++) begin
       for (int rotation = 0; rotation < 4; rotation++) begin
         for (int lane = 0; lane < 4; lane++) begin
-          role = disable_role(rotation, lane);
+          role = (lane + rotation) % 4;
           if (round < records[role]) put_train(lane, disable_pc[set][lane][role], disable_distance[lane][role], disable_kind[role]);
         end
         step();
@@ -1651,7 +1690,7 @@ module fersmite_vp_tb;
     logic [8:0] preg;
     int rotation;
     preg = 9'(cycle * 8);
-    rotation = cycle % 4;
+    rotation = cycle % disable_period();
     put_slot(0, 1'b0, 1'b1, 20'h0aaaa, preg);
     put_slot(1, 1'b1, 1'b0, disable_pc[set][0][disable_role(rotation, 0)], preg + 9'd1);
     put_slot(2, 1'b0, 1'b0, 20'h05555, preg + 9'd2);
@@ -1664,8 +1703,8 @@ module fersmite_vp_tb;
   endtask
 
   // a group in every cycle, each lane judged where the old and the new word agree
-  // The threshold and store_disable of a group come from one word, but predict_enable may be
-  // taken in another cycle, so its mixes with the other two are allowed as well.
+  // The threshold, store_disable and bypass_disable of a group come from one word, but
+  // predict_enable may be taken in another cycle, so its mixes with the other three are allowed.
   task automatic disable_traffic(input int set);
     logic [3:0] old_lanes;
     logic [3:0] new_lanes;
@@ -1677,11 +1716,11 @@ module fersmite_vp_tb;
     disable_seen.delete();
     while (disable_on) begin
       disable_group(set, disable_groups);
-      rotation = disable_groups % 4;
+      rotation = disable_groups % disable_period();
       old_lanes = disable_expected(set, rotation, disable_old);
       new_lanes = disable_expected(set, rotation, disable_new);
-      old_enable = disable_lanes(set, rotation, disable_new[7:4], disable_new[2], disable_old[0]);
-      new_enable = disable_lanes(set, rotation, disable_old[7:4], disable_old[2], disable_new[0]);
+      old_enable = disable_expected(set, rotation, {disable_new[31:1], disable_old[0]});
+      new_enable = disable_expected(set, rotation, {disable_old[31:1], disable_new[0]});
       judged = disable_judged & ~(old_lanes ^ new_lanes) & ~(old_lanes ^ old_enable) & ~(old_lanes ^ new_enable);
       // the window producers of the first group come from whatever ran before it
       if (disable_groups == 0) judged &= ~disable_window(rotation);
@@ -1713,24 +1752,46 @@ module fersmite_vp_tb;
   endtask
 
   // Every group around a change must show the lanes of the old word or of the new one, never a
-  // mix of the threshold of one with the store_disable of the other, and the switch comes once.
+  // mix of threshold, store_disable and bypass_disable from both, and the switch comes once.
   // Every lane must then show each of its roles under the new word.
   task automatic disable_settle(input int set, input logic [31:0] from_word, input logic [31:0] to_word, input string what);
     logic [3:0] old_lanes;
     logic [3:0] new_lanes;
     logic [3:0] seen;
+    logic [31:0] mixed;
+    logic [2:0] differ;
+    string taken;
     int rotation;
     int old_groups;
     int new_groups;
     bit shown [4][4];
+    bit used [4][4];
     old_groups = 0;
     new_groups = 0;
-    foreach (shown[lane, role]) shown[lane][role] = 1'b0;
-    for (rotation = 0; rotation < 4; rotation++)
-      if (disable_expected(set, rotation, from_word) == disable_expected(set, rotation, to_word))
+    foreach (shown[lane, role]) begin
+      shown[lane][role] = 1'b0;
+      used[lane][role] = 1'b0;
+    end
+
+    // each rotation must tell the two words and every mix of them apart
+    differ = disable_differ(from_word, to_word);
+    for (rotation = 0; rotation < disable_period(); rotation++) begin
+      old_lanes = disable_expected(set, rotation, from_word);
+      new_lanes = disable_expected(set, rotation, to_word);
+      if (old_lanes == new_lanes)
         fail($sformatf("%s: no lane of rotation %0d tells %h from %h", what, rotation, from_word, to_word));
+      for (int from_old = 1; from_old < 7; from_old++) begin
+        if ((3'(from_old) & ~differ) != 3'b000 || 3'(from_old) == differ) continue;
+        mixed = disable_mix(from_word, to_word, 3'(from_old));
+        if (disable_expected(set, rotation, mixed) == old_lanes || disable_expected(set, rotation, mixed) == new_lanes)
+          fail($sformatf("%s: no lane of rotation %0d tells %s from both words", what, rotation, disable_mix_name(3'(from_old))));
+      end
+      for (int lane = 0; lane < 4; lane++) used[lane][disable_role(rotation, lane)] = 1'b1;
+    end
+
+    // groups in order
     for (int i = 1; i < disable_groups && i < 512; i++) begin
-      rotation = i % 4;
+      rotation = i % disable_period();
       old_lanes = disable_expected(set, rotation, from_word);
       new_lanes = disable_expected(set, rotation, to_word);
       seen = disable_seen[disable_cycle[i]];
@@ -1740,16 +1801,21 @@ module fersmite_vp_tb;
       end else if (seen === old_lanes && new_groups == 0) old_groups++;
       else if (seen === old_lanes)
         fail($sformatf("%s: group of cycle %0d judged by the old word after one judged by the new", what, disable_cycle[i]));
-      else
-        fail($sformatf("%s: group of cycle %0d predicts lanes %b, old word %b, new word %b, old threshold with new store_disable %b, new threshold with old store_disable %b",
-                       what, disable_cycle[i], seen, old_lanes, new_lanes, disable_lanes(set, rotation, from_word[7:4], to_word[2], to_word[0]),
-                       disable_lanes(set, rotation, to_word[7:4], from_word[2], from_word[0])));
+      else begin
+        taken = "no mix of the two";
+        for (int from_old = 1; from_old < 7; from_old++)
+          if ((3'(from_old) & ~differ) == 3'b000 && seen === disable_expected(set, rotation, disable_mix(from_word, to_word, 3'(from_old))))
+            taken = disable_mix_name(3'(from_old));
+        fail($sformatf("%s: group of cycle %0d predicts lanes %b, old word %b, new word %b, as %s",
+                       what, disable_cycle[i], seen, old_lanes, new_lanes, taken));
+      end
     end
     if (old_groups == 0 || new_groups == 0)
       fail($sformatf("%s: %0d groups judged by the old word and %0d by the new", what, old_groups, new_groups));
     for (int lane = 0; lane < 4; lane++)
       for (int role = 0; role < 4; role++)
-        if (!shown[lane][role]) fail($sformatf("%s: lane %0d never shows role %0d under the new word", what, lane, role));
+        if (used[lane][role] && !shown[lane][role])
+          fail($sformatf("%s: lane %0d never shows role %0d under the new word", what, lane, role));
   endtask
 
   task automatic disable_change(input int set, input logic [31:0] from_word, input logic [31:0] to_word, input string what);
@@ -1920,6 +1986,149 @@ module fersmite_vp_tb;
     refused_write(32'h23, 32'h27);
   endtask
 
+  // the counters see every looked-up load and every prediction of a burst
+  task automatic disable_counted(input int set, input logic [31:0] ctrl, input int groups, input string what);
+    logic [31:0] lookups;
+    logic [31:0] predictions;
+    logic [31:0] value;
+    int seen;
+    read_counter(ADDR_LOOKUPS, lookups);
+    read_counter(ADDR_PREDICTIONS, predictions);
+    disable_burst(set, ctrl, groups);
+    seen = 0;
+    foreach (disable_seen[cycle]) seen += $countones(disable_seen[cycle]);
+    read_counter(ADDR_LOOKUPS, value);
+    if (value != lookups + 32'(4 * disable_groups))
+      fail($sformatf("lookups with %s: %0d groups moved the counter from %0d to %0d", what, disable_groups, lookups, value));
+    read_counter(ADDR_PREDICTIONS, value);
+    if (value != predictions + 32'(seen))
+      fail($sformatf("predictions with %s: %0d seen moved the counter from %0d to %0d", what, seen, predictions, value));
+  endtask
+
+  // a write in the first cycles after a core reset meets the core side initializing
+  task automatic refused_initializing(input logic [31:0] ctrl, input logic [31:0] refused);
+    logic [31:0] status;
+    bit error;
+    write_ctrl(ctrl);
+    core_reset(30.0);
+    apb_read(ADDR_STATUS, status, error);
+    if (error || status[0]) fail($sformatf("status %h pslverr %0d right after a core reset", status, error));
+    apb_write(ADDR_CTRL, refused, error);
+    if (!error) fail($sformatf("ctrl write %h while initializing completed without pslverr", refused));
+    expect_ctrl(ctrl, "ctrl while initializing after a refused write");
+    wait_ready();
+    expect_read(ADDR_CTRL, ctrl, "ctrl after a write refused while initializing");
+    disable_train(0, '{4, 4, 4, 4});
+    disable_burst(0, ctrl, 12);
+  endtask
+
+  task automatic run_bypass_disable();
+    logic [31:0] value;
+    logic [31:0] lookups;
+    bit error;
+    int waits;
+    bit abandoned;
+    logic [31:0] chain [14] = '{32'h23, 32'hc3, 32'hc7, 32'hcf, 32'h2b, 32'h23, 32'hcb, 32'h27, 32'h2b, 32'h2f, 32'h23, 32'hcf,
+                                32'h27, 32'h23};
+    bring_up(32'h23);
+    soundness_enable = 1'b1;
+    bypass_layout = 1'b1;
+    for (int lane = 0; lane < 4; lane++)
+      for (int role = 0; role < 4; role++) begin
+        disable_pc[0][lane][role] = {15'h4b1e, 2'(lane), 3'(role)};
+        disable_pc[2][lane][role] = {15'h2e5b, 2'(lane), 3'(role)};
+      end
+    disable_counter[0] = '{3, 3, 3, 3};
+    disable_counter[2] = '{5, 15, 15, 5};
+    disable_train(0, '{4, 4, 4, 4});
+    disable_train(2, '{6, 16, 16, 6});
+
+    // set and cleared in mid-traffic
+    disable_burst(0, 32'h23, 8);
+    disable_change(0, 32'h23, 32'h2b, "bypass_disable set");
+    disable_counted(0, 32'h2b, 16, "bypass_disable set");
+    disable_change(0, 32'h2b, 32'h23, "bypass_disable cleared");
+    disable_burst(0, 32'h23, 12);
+
+    // with store_disable
+    disable_change(0, 32'h23, 32'h2f, "bypass_disable and store_disable set");
+    expect_read(ADDR_CTRL, 32'h2f, "ctrl with both bits set");
+    disable_counted(0, 32'h2f, 16, "bypass_disable and store_disable set");
+    disable_change(0, 32'h2f, 32'h27, "bypass_disable cleared, store_disable kept");
+    disable_change(0, 32'h27, 32'h2f, "bypass_disable set, store_disable kept");
+    disable_change(0, 32'h2f, 32'h2b, "store_disable cleared, bypass_disable kept");
+    disable_change(0, 32'h2b, 32'h23, "bypass_disable cleared alone");
+
+    // one control word judges each group
+    // The chain changes threshold, store_disable and bypass_disable alone, in pairs and all three.
+    write_ctrl(chain[0]);
+    disable_burst(2, chain[0], 8);
+    for (int i = 1; i < 14; i++)
+      disable_change(2, chain[i - 1], chain[i], $sformatf("ctrl %h to %h", chain[i - 1], chain[i]));
+
+    // core reset alone with bypass_disable set
+    write_ctrl(32'h2b);
+    disable_old = 32'h2b;
+    disable_new = 32'h2b;
+    disable_judged = 4'hf;
+    disable_on = 1'b1;
+    fork
+      disable_traffic(0);
+      begin
+        repeat (8) @(posedge core_clk);
+        disable_new = CTRL_RESET;
+        core_reset(30.0);
+        apb_access(1'b0, ADDR_CTRL, '0, value, error, waits, abandoned);
+        if (!error || value !== '0) fail($sformatf("ctrl read while initializing: pslverr %0d data %h", error, value));
+        wait_ready();
+        expect_read(ADDR_CTRL, 32'h2b, "ctrl after a core reset");
+        repeat (12) @(posedge core_clk);
+        disable_on = 1'b0;
+      end
+    join
+    disable_train(0, '{4, 4, 4, 4});
+    disable_counted(0, 32'h2b, 12, "bypass_disable set after a core reset");
+    disable_change(0, 32'h2b, 32'h23, "bypass_disable cleared after a core reset");
+
+    // apb reset alone with bypass_disable set
+    write_ctrl(32'h2b);
+    disable_old = 32'h2b;
+    disable_new = 32'h2b;
+    disable_judged = 4'hf;
+    disable_on = 1'b1;
+    fork
+      disable_traffic(0);
+      begin
+        repeat (8) @(posedge core_clk);
+        disable_new = CTRL_RESET;
+        apb_reset(30.0);
+        // the apb side has not yet seen core_ready again, so the read may be refused
+        apb_access(1'b0, ADDR_CTRL, '0, value, error, waits, abandoned);
+        if ((error ? value !== '0 : value !== CTRL_RESET) || abandoned || waits > 3)
+          fail($sformatf("first ctrl read after apb reset: %h pslverr %0d waits %0d", value, error, waits));
+        wait_ready();
+        expect_read(ADDR_CTRL, CTRL_RESET, "ctrl after apb reset");
+        disable_old = CTRL_RESET;
+        repeat (12) @(posedge core_clk);
+        disable_on = 1'b0;
+      end
+    join
+    read_counter(ADDR_LOOKUPS, lookups);
+    disable_burst(0, CTRL_RESET, 8);
+    expect_read(ADDR_LOOKUPS, lookups, "lookups with the reset word");
+    write_ctrl(32'h23);
+    disable_burst(0, 32'h23, 12);
+    disable_change(0, 32'h23, 32'h2b, "bypass_disable set after an apb reset");
+
+    // refused writes leave the bit on both sides
+    refused_write(32'h2b, 32'h23);
+    refused_write(32'h23, 32'h2b);
+    refused_initializing(32'h2b, 32'h23);
+    refused_initializing(32'h23, 32'h2b);
+    read_counter(ADDR_CONFLICTS, value);
+    if (value != 0) fail($sformatf("%0d bank conflicts", value));
+  endtask
+
   task automatic finish_run();
     $display("run %s: %0d errors at %0.1f ns", test_name, errors, $realtime);
     if (errors == 0) $display("BENCH PASS");
@@ -1949,6 +2158,7 @@ module fersmite_vp_tb;
     count_predictions = 0;
     last_prediction_cycle = -1;
     traffic_on = 1'b0;
+    bypass_layout = 1'b0;
     applied_steps = 0;
     next_rob = '0;
     drive_must = '0;
@@ -1994,6 +2204,12 @@ module fersmite_vp_tb;
       "mbist": run_mbist();
       "scan": run_scan();
       "store_disable": run_store_disable();
+      "bypass_disable": run_bypass_disable();
+      // both CTRL disable runs in one, since sign-off allows the bench twelve runs
+      "ctrl_disable": begin
+        run_store_disable();
+        run_bypass_disable();
+      end
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
