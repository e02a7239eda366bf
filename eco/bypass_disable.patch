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
