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
