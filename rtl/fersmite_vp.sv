module fersmite_vp (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // rename
  input  logic [7:0]   rn_valid,
  input  logic [7:0]   rn_load,
  input  logic [7:0]   rn_store,
  input  logic [159:0] rn_pc,
  input  logic [71:0]  rn_preg,
  input  logic [71:0]  rn_rob,

  // prediction
  output logic [3:0]   pd_valid,
  output logic [11:0]  pd_slot,
  output logic [3:0]   pd_kind,
  output logic [35:0]  pd_preg,
  output logic [35:0]  pd_rob,

  // verify
  input  logic [3:0]   vf_valid,
  input  logic [35:0]  vf_rob,
  input  logic [255:0] vf_load_data,
  input  logic [255:0] vf_prod_data,
  output logic [3:0]   mm_mismatch,
  output logic         mm_flush,
  output logic [8:0]   mm_flush_rob,

  // training
  input  logic [3:0]   tr_valid,
  input  logic [79:0]  tr_pc,
  input  logic [31:0]  tr_dist,
  input  logic [3:0]   tr_kind,

  // apb
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import fv_pkg::*;

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  fv_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (core_reset_n)
  );

  fv_reset_sync u_apb_reset_sync (
    .clk           (apb_clk),
    .async_reset_n (apb_rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (apb_reset_n)
  );

  // control
  logic         core_ready;
  logic         running;
  logic         predict_enable;
  logic         train_enable;
  logic [3:0]   threshold;
  logic         mbist_run;
  logic         ctrl_req;
  logic [6:0]   ctrl_word;
  logic         ctrl_ack;
  logic         snapshot_req;
  logic         snapshot_ack;
  logic [21:0]  snapshot_mbist;
  logic [255:0] snapshot_counters;
  logic [255:0] counter_values;

  // bist
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [33:0]  bist_wd_dist;
  logic [31:0]  bist_wd_conf;
  logic         init_done;
  logic         mbist_done;
  logic         mbist_running;
  logic [19:0]  mbist_fail;

  // s1
  logic [7:0]   s1_valid;
  logic [7:0]   s1_load;
  logic [7:0]   s1_store;
  logic [159:0] s1_pc;
  logic [71:0]  s1_preg;
  logic [71:0]  s1_rob;
  logic [63:0]  s1_drow;
  logic [63:0]  s1_crow;
  logic [7:0]   slot_retry;

  // s2 group
  logic [5:0]   op_valid;
  logic [5:0]   op_kind;
  logic [53:0]  op_preg;
  logic [53:0]  op_rob;
  logic [2:0]   op_count;
  logic [7:0]   slot_lookup;
  logic [31:0]  slot_dbank;
  logic [15:0]  slot_cbank;
  logic [3:0]   lane_valid;
  logic [31:0]  lane_select;
  logic [11:0]  lane_slot;
  logic [11:0]  lane_rank;
  logic [35:0]  lane_rob;
  logic [63:0]  lane_tag;
  logic [15:0]  lane_dbank;
  logic [7:0]   lane_cbank;
  logic [11:0]  lane_cidx;
  logic [3:0]   lane_retry;
  logic [8:0]   group_first_rob;
  logic [3:0]   group_valid_count;
  logic [3:0]   lane_won;

  // training
  logic [3:0]   tq_cand_ready;
  logic [15:0]  tq_cand_dbank;
  logic [31:0]  tq_cand_drow;
  logic [7:0]   tq_cand_cbank;
  logic [31:0]  tq_cand_crow;
  logic         tq_head_aged;
  logic [2:0]   tq_issue_count;
  logic [19:0]  tq_wr_valid;
  logic [159:0] tq_wr_row;
  logic [543:0] tq_wr_data_dist;
  logic [127:0] tq_wr_data_conf;
  logic [19:0]  tq_wr_aged;
  logic [19:0]  tq_wr_grant;
  logic [2:0]   ev_train_drop;
  logic [2:0]   ev_counter_drop;

  // macros
  logic [19:0]  f_ce;
  logic [19:0]  f_we;
  logic [159:0] f_addr;
  logic [543:0] f_wd_dist;
  logic [127:0] f_wd_conf;
  logic [543:0] dist_rd;
  logic [127:0] conf_rd;

  // s3 results
  logic [3:0]   lk_hit;
  logic [31:0]  lk_dist;
  logic [3:0]   lk_kind;
  logic [3:0]   ev_lookup;
  logic [3:0]   ev_conflict;
  logic [3:0]   ev_parity;

  // apb side
  fv_apb_slave u_apb (
    .apb_clk           (apb_clk),
    .apb_reset_n       (apb_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_ready        (core_ready),
    .ctrl_req          (ctrl_req),
    .ctrl_word         (ctrl_word),
    .ctrl_ack          (ctrl_ack),
    .snapshot_req      (snapshot_req),
    .snapshot_ack      (snapshot_ack),
    .snapshot_mbist    (snapshot_mbist),
    .snapshot_counters (snapshot_counters)
  );

  // core side control
  fv_core_control u_control (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .ctrl_req          (ctrl_req),
    .ctrl_word         (ctrl_word),
    .ctrl_ack          (ctrl_ack),
    .snapshot_req      (snapshot_req),
    .snapshot_ack      (snapshot_ack),
    .snapshot_mbist    (snapshot_mbist),
    .snapshot_counters (snapshot_counters),
    .counter_values    (counter_values),
    .init_done         (init_done),
    .mbist_done        (mbist_done),
    .mbist_running     (mbist_running),
    .mbist_fail        (mbist_fail),
    .core_ready        (core_ready),
    .running           (running),
    .predict_enable    (predict_enable),
    .train_enable      (train_enable),
    .threshold         (threshold),
    .mbist_run         (mbist_run)
  );

  fv_event_counters u_counters (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .predict_enable  (predict_enable),
    .running         (running),
    .ev_lookup       (ev_lookup),
    .pd_valid        (pd_valid),
    .ev_conflict     (ev_conflict),
    .ev_parity       (ev_parity),
    .mm_mismatch     (mm_mismatch),
    .mm_flush        (mm_flush),
    .ev_train_drop   (ev_train_drop),
    .ev_counter_drop (ev_counter_drop),
    .counter_values  (counter_values)
  );

  fv_mbist u_mbist (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .start         (mbist_run),
    .dist_rd       (dist_rd),
    .conf_rd       (conf_rd),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wd_dist  (bist_wd_dist),
    .bist_wd_conf  (bist_wd_conf),
    .init_done     (init_done),
    .mbist_done    (mbist_done),
    .mbist_running (mbist_running),
    .mbist_fail    (mbist_fail)
  );

  // s1
  fv_rename_capture u_capture (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .rn_valid (rn_valid),
    .rn_load  (rn_load),
    .rn_store (rn_store),
    .rn_pc    (rn_pc),
    .rn_preg  (rn_preg),
    .rn_rob   (rn_rob),
    .s1_valid (s1_valid),
    .s1_load  (s1_load),
    .s1_store (s1_store),
    .s1_pc    (s1_pc),
    .s1_preg  (s1_preg),
    .s1_rob   (s1_rob),
    .s1_drow  (s1_drow),
    .s1_crow  (s1_crow)
  );

  fv_retry_hold u_retry (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .mm_flush     (mm_flush),
    .mm_flush_rob (mm_flush_rob),
    .s1_valid     (s1_valid),
    .s1_rob       (s1_rob),
    .slot_retry   (slot_retry)
  );

  // s2
  fv_group_decode u_decode (
    .s1_valid          (s1_valid),
    .s1_load           (s1_load),
    .s1_store          (s1_store),
    .s1_pc             (s1_pc),
    .s1_preg           (s1_preg),
    .s1_rob            (s1_rob),
    .slot_retry        (slot_retry),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_preg           (op_preg),
    .op_rob            (op_rob),
    .op_count          (op_count),
    .slot_lookup       (slot_lookup),
    .slot_dbank        (slot_dbank),
    .slot_cbank        (slot_cbank),
    .lane_valid        (lane_valid),
    .lane_select       (lane_select),
    .lane_slot         (lane_slot),
    .lane_rank         (lane_rank),
    .lane_rob          (lane_rob),
    .lane_tag          (lane_tag),
    .lane_dbank        (lane_dbank),
    .lane_cbank        (lane_cbank),
    .lane_cidx         (lane_cidx),
    .lane_retry        (lane_retry),
    .group_first_rob   (group_first_rob),
    .group_valid_count (group_valid_count)
  );

  fv_bank_arbiter u_arbiter (
    .predict_enable  (predict_enable),
    .running         (running),
    .slot_lookup     (slot_lookup),
    .slot_dbank      (slot_dbank),
    .slot_drow       (s1_drow),
    .slot_cbank      (slot_cbank),
    .slot_crow       (s1_crow),
    .lane_select     (lane_select),
    .tq_cand_ready   (tq_cand_ready),
    .tq_cand_dbank   (tq_cand_dbank),
    .tq_cand_drow    (tq_cand_drow),
    .tq_cand_cbank   (tq_cand_cbank),
    .tq_cand_crow    (tq_cand_crow),
    .tq_head_aged    (tq_head_aged),
    .tq_wr_valid     (tq_wr_valid),
    .tq_wr_row       (tq_wr_row),
    .tq_wr_data_dist (tq_wr_data_dist),
    .tq_wr_data_conf (tq_wr_data_conf),
    .tq_wr_aged      (tq_wr_aged),
    .tq_issue_count  (tq_issue_count),
    .tq_wr_grant     (tq_wr_grant),
    .f_ce            (f_ce),
    .f_we            (f_we),
    .f_addr          (f_addr),
    .f_wd_dist       (f_wd_dist),
    .f_wd_conf       (f_wd_conf),
    .lane_won        (lane_won)
  );

  fv_train_queue u_train (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .train_enable    (train_enable),
    .running         (running),
    .bist_active     (bist_active),
    .tr_valid        (tr_valid),
    .tr_pc           (tr_pc),
    .tr_dist         (tr_dist),
    .tr_kind         (tr_kind),
    .tq_cand_ready   (tq_cand_ready),
    .tq_cand_dbank   (tq_cand_dbank),
    .tq_cand_drow    (tq_cand_drow),
    .tq_cand_cbank   (tq_cand_cbank),
    .tq_cand_crow    (tq_cand_crow),
    .tq_head_aged    (tq_head_aged),
    .tq_issue_count  (tq_issue_count),
    .tq_wr_valid     (tq_wr_valid),
    .tq_wr_row       (tq_wr_row),
    .tq_wr_data_dist (tq_wr_data_dist),
    .tq_wr_data_conf (tq_wr_data_conf),
    .tq_wr_aged      (tq_wr_aged),
    .tq_wr_grant     (tq_wr_grant),
    .dist_rd         (dist_rd),
    .conf_rd         (conf_rd),
    .ev_train_drop   (ev_train_drop),
    .ev_counter_drop (ev_counter_drop)
  );

  // tables
  fv_table_banks u_tables (
    .clk          (core_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .bist_active  (bist_active),
    .f_ce         (f_ce),
    .f_we         (f_we),
    .f_addr       (f_addr),
    .f_wd_dist    (f_wd_dist),
    .f_wd_conf    (f_wd_conf),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wd_dist (bist_wd_dist),
    .bist_wd_conf (bist_wd_conf),
    .dist_rd      (dist_rd),
    .conf_rd      (conf_rd)
  );

  // s3
  fv_lookup_check u_check (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .predict_enable (predict_enable),
    .running        (running),
    .threshold      (threshold),
    .lane_valid     (lane_valid),
    .lane_won       (lane_won),
    .lane_retry     (lane_retry),
    .lane_tag       (lane_tag),
    .lane_dbank     (lane_dbank),
    .lane_cbank     (lane_cbank),
    .lane_cidx      (lane_cidx),
    .dist_rd        (dist_rd),
    .conf_rd        (conf_rd),
    .lk_hit         (lk_hit),
    .lk_dist        (lk_dist),
    .lk_kind        (lk_kind),
    .ev_lookup      (ev_lookup),
    .ev_conflict    (ev_conflict),
    .ev_parity      (ev_parity)
  );

  // s2 to s6
  fv_predict_path u_predict (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_preg           (op_preg),
    .op_rob            (op_rob),
    .op_count          (op_count),
    .lane_valid        (lane_valid),
    .lane_slot         (lane_slot),
    .lane_rank         (lane_rank),
    .lane_rob          (lane_rob),
    .group_first_rob   (group_first_rob),
    .group_valid_count (group_valid_count),
    .lk_hit            (lk_hit),
    .lk_dist           (lk_dist),
    .lk_kind           (lk_kind),
    .pd_valid          (pd_valid),
    .pd_slot           (pd_slot),
    .pd_kind           (pd_kind),
    .pd_preg           (pd_preg),
    .pd_rob            (pd_rob)
  );

  // verify
  fv_verify_lanes u_verify (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .vf_valid     (vf_valid),
    .vf_rob       (vf_rob),
    .vf_load_data (vf_load_data),
    .vf_prod_data (vf_prod_data),
    .mm_mismatch  (mm_mismatch),
    .mm_flush     (mm_flush),
    .mm_flush_rob (mm_flush_rob)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
