diff --git a/model/fersmite_vp_model.py b/model/fersmite_vp_model.py
index 7134a66..c769228 100644
--- a/model/fersmite_vp_model.py
+++ b/model/fersmite_vp_model.py
@@ -86,10 +86,11 @@ class Control:
     threshold: int = 2
     ready: bool = True
     mbist_active: bool = False
+    store_disable: bool = False
 
     @staticmethod
     def from_word(word):
-        return Control(bool(word & 1), bool(word & 2), (word >> 4) & 0xF)
+        return Control(bool(word & 1), bool(word & 2), (word >> 4) & 0xF, store_disable=bool(word & 4))
 
     def lookups_on(self):
         return self.predict_enable and self.ready and not self.mbist_active
@@ -386,6 +387,8 @@ class Model:
                 continue
             if counter < control.threshold or lookup.held:
                 continue
+            if kind == 1 and control.store_disable:
+                continue
             if distance <= lookup.rank:
                 op = pending.ops[lookup.rank - distance]
                 producer = dict(valid=True, rob=op["rob"], preg=op["preg"], kind=op["kind"])
diff --git a/rtl/fersmite_vp.sv b/rtl/fersmite_vp.sv
index 02c8169..0f8036f 100644
--- a/rtl/fersmite_vp.sv
+++ b/rtl/fersmite_vp.sv
@@ -78,8 +78,9 @@ module fersmite_vp (
   logic         train_enable;
   logic [3:0]   threshold;
   logic         mbist_run;
+  logic         store_disable;
   logic         ctrl_req;
-  logic [6:0]   ctrl_word;
+  logic [7:0]   ctrl_word;
   logic         ctrl_ack;
   logic         snapshot_req;
   logic         snapshot_ack;
@@ -210,7 +211,8 @@ module fersmite_vp (
     .predict_enable    (predict_enable),
     .train_enable      (train_enable),
     .threshold         (threshold),
-    .mbist_run         (mbist_run)
+    .mbist_run         (mbist_run),
+    .store_disable     (store_disable)
   );
 
   fv_event_counters u_counters (
@@ -430,6 +432,7 @@ module fersmite_vp (
     .lk_hit            (lk_hit),
     .lk_dist           (lk_dist),
     .lk_kind           (lk_kind),
+    .store_disable     (store_disable),
     .pd_valid          (pd_valid),
     .pd_slot           (pd_slot),
     .pd_kind           (pd_kind),
diff --git a/rtl/fv_aligner.sv b/rtl/fv_aligner.sv
index 7298e8d..0ff15c0 100644
--- a/rtl/fv_aligner.sv
+++ b/rtl/fv_aligner.sv
@@ -24,6 +24,7 @@ module fv_aligner
   input  logic [LANES-1:0]                        lk_hit,
   input  logic [LANES*DIST_BITS-1:0]              lk_dist,
   input  logic [LANES-1:0]                        lk_kind,
+  input  logic                                    store_disable,
 
   // S5
   output logic [LANES-1:0]                        s5_valid,
@@ -108,6 +109,11 @@ module fv_aligner
     end
   end
 
+  // store producers off
+  logic [LANES-1:0] lk_allowed;
+
+  assign lk_allowed = lk_hit & ~(lk_kind & {LANES{store_disable}});
+
   // S4 alignment
   for (genvar l = 0; l < LANES; l++) begin : g_s4_lane
     logic [DIST_BITS-1:0]  distance;
@@ -143,7 +149,7 @@ module fv_aligner
       if (!core_reset_n) begin
         s5_valid[l] <= 1'b0;
       end else begin
-        s5_valid[l] <= s4_lane_valid[l] & lk_hit[l] & (bypass | window);
+        s5_valid[l] <= s4_lane_valid[l] & lk_allowed[l] & (bypass | window);
       end
     end
 
diff --git a/rtl/fv_apb_slave.sv b/rtl/fv_apb_slave.sv
index c8c8379..d732cf9 100644
--- a/rtl/fv_apb_slave.sv
+++ b/rtl/fv_apb_slave.sv
@@ -15,7 +15,7 @@ module fv_apb_slave (
   // core side
   input  logic         core_ready,
   output logic         ctrl_req,
-  output logic [6:0]   ctrl_word,
+  output logic [7:0]   ctrl_word,
   input  logic         ctrl_ack,
   output logic         snapshot_req,
   input  logic         snapshot_ack,
@@ -24,7 +24,7 @@ module fv_apb_slave (
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4656_0001;
-  localparam logic [6:0] CTRL_RESET = 7'h08;
+  localparam logic [7:0] CTRL_RESET = 8'h08;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -76,18 +76,18 @@ module fv_apb_slave (
   assign select_core = select_ctrl || select_mbist || select_counter;
 
   // register views
-  logic [6:0]  ctrl_copy;
+  logic [7:0]  ctrl_copy;
   logic        resend_due;
   logic        ctrl_busy;
   logic [31:0] ctrl_view;
   logic [31:0] status_view;
   logic [31:0] snapshot_view;
-  logic [6:0]  write_word;
+  logic [7:0]  write_word;
 
   assign ctrl_busy = ctrl_req || ctrl_ack_sync || resend_due;
-  assign ctrl_view = {23'd0, ctrl_copy[6], ctrl_copy[5:2], 2'd0, ctrl_copy[1:0]};
+  assign ctrl_view = {23'd0, ctrl_copy[6], ctrl_copy[5:2], 1'b0, ctrl_copy[7], ctrl_copy[1:0]};
   assign status_view = {30'd0, ctrl_busy, core_ready_sync};
-  assign write_word = {apb_pwdata[8], apb_pwdata[7:4], apb_pwdata[1:0]};
+  assign write_word = {apb_pwdata[2], apb_pwdata[8], apb_pwdata[7:4], apb_pwdata[1:0]};
 
   // the core side holds the snapshot stable from its acknowledge until the request falls
   assign snapshot_view = select_mbist ? {snapshot_mbist[21:20], 10'd0, snapshot_mbist[19:0]} : snapshot_counters[word[2:0]*32 +: 32];
diff --git a/rtl/fv_core_control.sv b/rtl/fv_core_control.sv
index b5fdaf2..870c23f 100644
--- a/rtl/fv_core_control.sv
+++ b/rtl/fv_core_control.sv
@@ -4,7 +4,7 @@ module fv_core_control (
 
   // control word from the apb side
   input  logic         ctrl_req,
-  input  logic [6:0]   ctrl_word,
+  input  logic [7:0]   ctrl_word,
   output logic         ctrl_ack,
 
   // snapshot to the apb side
@@ -26,11 +26,12 @@ module fv_core_control (
   output logic         predict_enable,
   output logic         train_enable,
   output logic [3:0]   threshold,
-  output logic         mbist_run
+  output logic         mbist_run,
+  output logic         store_disable
 );
 
   // threshold 2, everything else off
-  localparam logic [6:0] CTRL_RESET = 7'h08;
+  localparam logic [7:0] CTRL_RESET = 8'h08;
 
   logic ctrl_req_sync;
   logic snapshot_req_sync;
@@ -64,7 +65,7 @@ module fv_core_control (
   // Both handshakes acknowledge only once core_ready is set. A request still up from before a
   // core reset then waits until the apb side has seen core_ready fall and withdrawn it.
   logic ctrl_load;
-  logic [6:0] ctrl_copy;
+  logic [7:0] ctrl_copy;
 
   assign ctrl_load = ctrl_req_sync && !ctrl_ack && core_ready;
 
@@ -89,6 +90,11 @@ module fv_core_control (
   assign threshold = ctrl_copy[5:2];
   assign mbist_run = ctrl_copy[6];
 
+  // one cycle later than the threshold, so that S4 judges a group by the same word as S3
+  always_ff @(posedge core_clk) begin
+    store_disable <= ctrl_copy[7];
+  end
+
   // snapshot
   logic snapshot_load;
 
diff --git a/rtl/fv_predict_path.sv b/rtl/fv_predict_path.sv
index 4534d01..11d32a5 100644
--- a/rtl/fv_predict_path.sv
+++ b/rtl/fv_predict_path.sv
@@ -32,6 +32,7 @@ module fv_predict_path
   input  logic [LANES-1:0]                    lk_hit,
   input  logic [LANES*DIST_BITS-1:0]          lk_dist,
   input  logic [LANES-1:0]                    lk_kind,
+  input  logic                                store_disable,
 
   // predictions
   output logic [LANES-1:0]                    pd_valid,
@@ -104,6 +105,7 @@ module fv_predict_path
     .lk_hit       (lk_hit),
     .lk_dist      (lk_dist),
     .lk_kind      (lk_kind),
+    .store_disable (store_disable),
     .s5_valid     (s5_valid),
     .s5_window    (s5_window),
     .s5_entry     (s5_entry),
diff --git a/tb/fersmite_vp_tb.sv b/tb/fersmite_vp_tb.sv
index 5d85ca6..c37bd3d 100644
--- a/tb/fersmite_vp_tb.sv
+++ b/tb/fersmite_vp_tb.sv
@@ -1583,6 +1583,343 @@ module fersmite_vp_tb;
     scan_mode = 1'b0;
   endtask
 
+  // store disable
+  // Each lane takes the four roles in turn, one a group: a store and a load of its own group and a
+  // store and a load of the group before. Lane 0 has no load ahead of it in its group, so its
+  // second role is a load further back in the window. Set 0 trains every role to a counter of 3,
+  // and set 1 to 5, 5, 15 and 15, so that every mix of two control words gives its own lanes.
+  logic [19:0] disable_pc [2][4][4];
+  int disable_counter [2][4];
+  int disable_distance [4][4] = '{'{1, 4, 2, 3}, '{2, 1, 3, 4}, '{3, 1, 4, 5}, '{4, 1, 5, 6}};
+  bit disable_kind [4] = '{1'b1, 1'b0, 1'b1, 1'b0};
+  bit disable_on;
+  logic [31:0] disable_old;
+  logic [31:0] disable_new;
+  logic [3:0] disable_judged;
+  int disable_groups;
+  int disable_cycle [512];
+  logic [3:0] disable_seen [int];
+
+  function automatic int disable_role(input int rotation, input int lane);
+    return (lane + rotation) % 4;
+  endfunction
+
+  function automatic logic [3:0] disable_lanes(input int set, input int rotation, input logic [3:0] threshold, input bit store_disable,
+                                               input bit enable);
+    logic [3:0] lanes;
+    int role;
+    for (int lane = 0; lane < 4; lane++) begin
+      role = disable_role(rotation, lane);
+      lanes[lane] = enable && disable_counter[set][role] >= int'(threshold) && !(store_disable && disable_kind[role]);
+    end
+    return lanes;
+  endfunction
+
+  function automatic logic [3:0] disable_expected(input int set, input int rotation, input logic [31:0] ctrl);
+    return disable_lanes(set, rotation, ctrl[7:4], ctrl[2], ctrl[0]);
+  endfunction
+
+  // lane l has rank l + 1
+  function automatic logic [3:0] disable_window(input int rotation);
+    logic [3:0] lanes;
+    for (int lane = 0; lane < 4; lane++) lanes[lane] = disable_distance[lane][disable_role(rotation, lane)] > lane + 1;
+    return lanes;
+  endfunction
+
+  // the records of one cycle are those of one group, so their banks are all apart
+  task automatic disable_train(input int set, input int records [4]);
+    int rounds;
+    int role;
+    rounds = 0;
+    foreach (records[index]) if (records[index] > rounds) rounds = records[index];
+    for (int round = 0; round < rounds; round++) begin
+      for (int rotation = 0; rotation < 4; rotation++) begin
+        for (int lane = 0; lane < 4; lane++) begin
+          role = disable_role(rotation, lane);
+          if (round < records[role]) put_train(lane, disable_pc[set][lane][role], disable_distance[lane][role], disable_kind[role]);
+        end
+        step();
+        idle(5);
+      end
+    end
+    idle(12);
+  endtask
+
+  // lanes 0 to 3 are the loads of slots 1, 3, 4 and 5 between two stores, slot 2 is no memory op
+  // and slot 7 is a seventh memory op
+  task automatic disable_group(input int set, input int cycle);
+    logic [8:0] preg;
+    int rotation;
+    preg = 9'(cycle * 8);
+    rotation = cycle % 4;
+    put_slot(0, 1'b0, 1'b1, 20'h0aaaa, preg);
+    put_slot(1, 1'b1, 1'b0, disable_pc[set][0][disable_role(rotation, 0)], preg + 9'd1);
+    put_slot(2, 1'b0, 1'b0, 20'h05555, preg + 9'd2);
+    put_slot(3, 1'b1, 1'b0, disable_pc[set][1][disable_role(rotation, 1)], preg + 9'd3);
+    put_slot(4, 1'b1, 1'b0, disable_pc[set][2][disable_role(rotation, 2)], preg + 9'd4);
+    put_slot(5, 1'b1, 1'b0, disable_pc[set][3][disable_role(rotation, 3)], preg + 9'd5);
+    put_slot(6, 1'b0, 1'b1, 20'h0bbbb, preg + 9'd6);
+    put_slot(7, 1'b1, 1'b0, 20'h0cccc, preg + 9'd7);
+    put_verify(0, next_rob - 9'd20, 64'(cycle), 64'(cycle));
+  endtask
+
+  // a group in every cycle, each lane judged where the old and the new word agree
+  // The threshold and store_disable of a group come from one word, but predict_enable may be
+  // taken in another cycle, so its mixes with the other two are allowed as well.
+  task automatic disable_traffic(input int set);
+    logic [3:0] old_lanes;
+    logic [3:0] new_lanes;
+    logic [3:0] old_enable;
+    logic [3:0] new_enable;
+    logic [3:0] judged;
+    int rotation;
+    disable_groups = 0;
+    disable_seen.delete();
+    while (disable_on) begin
+      disable_group(set, disable_groups);
+      rotation = disable_groups % 4;
+      old_lanes = disable_expected(set, rotation, disable_old);
+      new_lanes = disable_expected(set, rotation, disable_new);
+      old_enable = disable_lanes(set, rotation, disable_new[7:4], disable_new[2], disable_old[0]);
+      new_enable = disable_lanes(set, rotation, disable_old[7:4], disable_old[2], disable_new[0]);
+      judged = disable_judged & ~(old_lanes ^ new_lanes) & ~(old_lanes ^ old_enable) & ~(old_lanes ^ new_enable);
+      // the window producers of the first group come from whatever ran before it
+      if (disable_groups == 0) judged &= ~disable_window(rotation);
+      stage_must = judged & old_lanes;
+      stage_must_not = judged & ~old_lanes;
+      step();
+      if (disable_groups < 512) disable_cycle[disable_groups] = edge_count + 1;
+      disable_seen[edge_count - 5] = pd_valid;
+      disable_groups++;
+    end
+    for (int i = 0; i < 8; i++) begin
+      step();
+      disable_seen[edge_count - 5] = pd_valid;
+    end
+  endtask
+
+  task automatic disable_burst(input int set, input logic [31:0] ctrl, input int groups);
+    disable_old = ctrl;
+    disable_new = ctrl;
+    disable_judged = 4'hf;
+    disable_on = 1'b1;
+    fork
+      disable_traffic(set);
+      begin
+        repeat (groups) @(posedge core_clk);
+        disable_on = 1'b0;
+      end
+    join
+  endtask
+
+  // Every group around a change must show the lanes of the old word or of the new one, never a
+  // mix of the threshold of one with the store_disable of the other, and the switch comes once.
+  // Every lane must then show each of its roles under the new word.
+  task automatic disable_settle(input int set, input logic [31:0] from_word, input logic [31:0] to_word, input string what);
+    logic [3:0] old_lanes;
+    logic [3:0] new_lanes;
+    logic [3:0] seen;
+    int rotation;
+    int old_groups;
+    int new_groups;
+    bit shown [4][4];
+    old_groups = 0;
+    new_groups = 0;
+    foreach (shown[lane, role]) shown[lane][role] = 1'b0;
+    for (rotation = 0; rotation < 4; rotation++)
+      if (disable_expected(set, rotation, from_word) == disable_expected(set, rotation, to_word))
+        fail($sformatf("%s: no lane of rotation %0d tells %h from %h", what, rotation, from_word, to_word));
+    for (int i = 1; i < disable_groups && i < 512; i++) begin
+      rotation = i % 4;
+      old_lanes = disable_expected(set, rotation, from_word);
+      new_lanes = disable_expected(set, rotation, to_word);
+      seen = disable_seen[disable_cycle[i]];
+      if (seen === new_lanes) begin
+        new_groups++;
+        for (int lane = 0; lane < 4; lane++) shown[lane][disable_role(rotation, lane)] = 1'b1;
+      end else if (seen === old_lanes && new_groups == 0) old_groups++;
+      else if (seen === old_lanes)
+        fail($sformatf("%s: group of cycle %0d judged by the old word after one judged by the new", what, disable_cycle[i]));
+      else
+        fail($sformatf("%s: group of cycle %0d predicts lanes %b, old word %b, new word %b, old threshold with new store_disable %b, new threshold with old store_disable %b",
+                       what, disable_cycle[i], seen, old_lanes, new_lanes, disable_lanes(set, rotation, from_word[7:4], to_word[2], to_word[0]),
+                       disable_lanes(set, rotation, to_word[7:4], from_word[2], from_word[0])));
+    end
+    if (old_groups == 0 || new_groups == 0)
+      fail($sformatf("%s: %0d groups judged by the old word and %0d by the new", what, old_groups, new_groups));
+    for (int lane = 0; lane < 4; lane++)
+      for (int role = 0; role < 4; role++)
+        if (!shown[lane][role]) fail($sformatf("%s: lane %0d never shows role %0d under the new word", what, lane, role));
+  endtask
+
+  task automatic disable_change(input int set, input logic [31:0] from_word, input logic [31:0] to_word, input string what);
+    bit error;
+    disable_old = from_word;
+    disable_new = from_word;
+    disable_judged = 4'hf;
+    disable_on = 1'b1;
+    fork
+      disable_traffic(set);
+      begin
+        repeat (6) @(posedge core_clk);
+        disable_new = to_word;
+        apb_write(ADDR_CTRL, to_word, error);
+        if (error) fail($sformatf("%s: ctrl write %h gave pslverr", what, to_word));
+        disable_old = to_word;
+        repeat (10) @(posedge core_clk);
+        disable_on = 1'b0;
+      end
+    join
+    expect_read(ADDR_CTRL, to_word, what);
+    disable_settle(set, from_word, to_word, what);
+  endtask
+
+  task automatic kind_group(input bit producer_store, input logic [19:0] pc, input bit must);
+    logic [3:0] lane;
+    put_slot(0, !producer_store, producer_store, producer_store ? 20'h0aaaa : 20'h963c6, 9'(edge_count));
+    put_slot(1, 1'b1, 1'b0, pc, 9'(edge_count + 1));
+    lane = producer_store ? 4'h1 : 4'h2;
+    if (must) stage_must = lane;
+    else stage_must_not = lane;
+    if (!producer_store) stage_must_not[0] = 1'b1;
+    step();
+    idle(8);
+  endtask
+
+  task automatic refused_write(input logic [31:0] ctrl, input logic [31:0] refused);
+    bit error;
+    write_ctrl(ctrl);
+    core_rst_n = 1'b0;
+    #35.0;
+    apb_write(ADDR_CTRL, refused, error);
+    if (!error) fail($sformatf("ctrl write %h during core reset completed without pslverr", refused));
+    expect_ctrl(ctrl, "ctrl during core reset after a refused write");
+    core_rst_n = 1'b1;
+    idle(8);
+    wait_ready();
+    expect_read(ADDR_CTRL, ctrl, "ctrl after a refused write");
+    disable_train(0, '{4, 4, 4, 4});
+    disable_burst(0, ctrl, 12);
+  endtask
+
+  task automatic run_store_disable();
+    logic [31:0] value;
+    logic [31:0] lookups;
+    logic [31:0] predictions;
+    bit error;
+    int waits;
+    bit abandoned;
+    int seen;
+    logic [19:0] same_kind_pc;
+    logic [19:0] store_kind_pc;
+    bring_up(32'h23);
+    soundness_enable = 1'b1;
+    for (int lane = 0; lane < 4; lane++)
+      for (int role = 0; role < 4; role++) begin
+        disable_pc[0][lane][role] = {15'h4b1e, 2'(lane), 3'(role)};
+        disable_pc[1][lane][role] = {15'h1d69, 2'(lane), 3'(role)};
+      end
+    disable_counter[0] = '{3, 3, 3, 3};
+    disable_counter[1] = '{5, 5, 15, 15};
+    same_kind_pc = 20'h963c4;
+    store_kind_pc = 20'h963c5;
+    disable_train(0, '{4, 4, 4, 4});
+    disable_train(1, '{6, 6, 16, 16});
+    train(same_kind_pc, 1, 1'b0, 4);
+    train(store_kind_pc, 1, 1'b1, 4);
+
+    // set and cleared in mid-traffic
+    disable_burst(0, 32'h23, 8);
+    disable_change(0, 32'h23, 32'h27, "store_disable set");
+    read_counter(ADDR_LOOKUPS, lookups);
+    read_counter(ADDR_PREDICTIONS, predictions);
+    disable_burst(0, 32'h27, 16);
+    seen = 0;
+    foreach (disable_seen[cycle]) seen += $countones(disable_seen[cycle]);
+    read_counter(ADDR_LOOKUPS, value);
+    if (value != lookups + 32'(4 * disable_groups))
+      fail($sformatf("lookups with store_disable set: %0d groups moved the counter from %0d to %0d", disable_groups, lookups, value));
+    read_counter(ADDR_PREDICTIONS, value);
+    if (value != predictions + 32'(seen))
+      fail($sformatf("predictions with store_disable set: %0d seen moved the counter from %0d to %0d", seen, predictions, value));
+    disable_change(0, 32'h27, 32'h23, "store_disable cleared");
+
+    // one control word judges each group
+    write_ctrl(32'h27);
+    disable_burst(1, 32'h27, 8);
+    disable_change(1, 32'h27, 32'hc3, "threshold 2 to 12, store_disable cleared");
+    disable_change(1, 32'hc3, 32'h27, "threshold 12 to 2, store_disable set");
+
+    // group producers of the other kind with store_disable set
+    kind_group(1'b1, same_kind_pc, 1'b0);
+    kind_group(1'b0, store_kind_pc, 1'b0);
+    kind_group(1'b1, store_kind_pc, 1'b0);
+    kind_group(1'b0, same_kind_pc, 1'b1);
+    write_ctrl(32'h23);
+    expect_read(ADDR_CTRL, 32'h23, "ctrl with store_disable cleared");
+    kind_group(1'b1, store_kind_pc, 1'b1);
+    kind_group(1'b0, store_kind_pc, 1'b0);
+    read_counter(ADDR_CONFLICTS, value);
+    if (value != 0) fail($sformatf("%0d bank conflicts", value));
+
+    // core reset alone with store_disable set
+    write_ctrl(32'h27);
+    disable_old = 32'h27;
+    disable_new = 32'h27;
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
+        expect_read(ADDR_CTRL, 32'h27, "ctrl after a core reset");
+        repeat (12) @(posedge core_clk);
+        disable_on = 1'b0;
+      end
+    join
+    disable_train(0, '{4, 4, 4, 4});
+    disable_burst(0, 32'h27, 12);
+    disable_change(0, 32'h27, 32'h23, "store_disable cleared after a core reset");
+
+    // apb reset alone with store_disable set
+    write_ctrl(32'h27);
+    disable_old = 32'h27;
+    disable_new = 32'h27;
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
+
+    // refused writes leave the bit on both sides
+    refused_write(32'h27, 32'h23);
+    refused_write(32'h23, 32'h27);
+  endtask
+
   task automatic finish_run();
     $display("run %s: %0d errors at %0.1f ns", test_name, errors, $realtime);
     if (errors == 0) $display("BENCH PASS");
@@ -1656,6 +1993,7 @@ module fersmite_vp_tb;
       "reset_sweep": run_reset_sweep();
       "mbist": run_mbist();
       "scan": run_scan();
+      "store_disable": run_store_disable();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
