module fv_predict_path
  import fv_pkg::*;
#(
  parameter  int DEPTH = WINDOW_DEPTH,
  localparam int RANK_BITS = $clog2(RECORDED_OPS),
  localparam int RENAME_SLOT_BITS = $clog2(RENAME_SLOTS)
) (
  input  logic                                core_clk,
  input  logic                                core_reset_n,
  input  logic                                scan_en,

  // recorded ops in S2
  input  logic [RECORDED_OPS-1:0]             op_valid,
  input  logic [RECORDED_OPS-1:0]             op_kind,
  input  logic [RECORDED_OPS*PREG_BITS-1:0]   op_preg,
  input  logic [RECORDED_OPS*ROB_BITS-1:0]    op_rob,
  input  logic [2:0]                          op_count,

  // looked-up loads in S2
  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES*RENAME_SLOT_BITS-1:0]   lane_slot,
  input  logic [LANES*RANK_BITS-1:0]          lane_rank,
  input  logic [LANES*ROB_BITS-1:0]           lane_rob,

  // retirement range in S2
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROB_BITS-1:0]                 group_first_rob,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                          group_valid_count,

  // lookup results in S4
  input  logic [LANES-1:0]                    lk_hit,
  input  logic [LANES*DIST_BITS-1:0]          lk_dist,
  input  logic [LANES-1:0]                    lk_kind,

  // predictions
  output logic [LANES-1:0]                    pd_valid,
  output logic [LANES*RENAME_SLOT_BITS-1:0]   pd_slot,
  output logic [LANES-1:0]                    pd_kind,
  output logic [LANES*PREG_BITS-1:0]          pd_preg,
  output logic [LANES*ROB_BITS-1:0]           pd_rob
);

  localparam int ENTRY_BITS = 1 + PREG_BITS + ROB_BITS;

  // allocation
  logic [SLOT_BITS-1:0] base;

  fv_alloc_pointer #(
    .DEPTH (DEPTH)
  ) u_alloc_pointer (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .op_count     (op_count),
    .base         (base)
  );

  // window
  logic [SLOT_BITS-1:0]                   s3_base;
  logic [(RECORDED_OPS-1)*ENTRY_BITS-1:0] s3_producer;
  logic [DEPTH-1:0]                       entry_valid;
  logic [DEPTH*ENTRY_BITS-1:0]            entry_data;

  fv_window #(
    .DEPTH (DEPTH)
  ) u_window (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .base              (base),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_preg           (op_preg),
    .op_rob            (op_rob),
    .group_first_rob   (group_first_rob[ROB_BITS-2:0]),
    .group_valid_count (group_valid_count),
    .s3_base           (s3_base),
    .s3_producer       (s3_producer),
    .entry_valid       (entry_valid),
    .entry_data        (entry_data)
  );

  // alignment
  logic [LANES-1:0]                  s5_valid;
  logic [LANES-1:0]                  s5_window;
  logic [LANES*SLOT_BITS-1:0]        s5_entry;
  logic [LANES*ENTRY_BITS-1:0]       s5_bypass;
  logic [LANES-1:0]                  s5_kind;
  logic [LANES*ROB_BITS-1:0]         s5_rob;
  logic [LANES*RENAME_SLOT_BITS-1:0] s5_slot;

  fv_aligner #(
    .DEPTH (DEPTH)
  ) u_aligner (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .op_count     (op_count),
    .lane_valid   (lane_valid),
    .lane_slot    (lane_slot),
    .lane_rank    (lane_rank),
    .lane_rob     (lane_rob),
    .s3_base      (s3_base),
    .s3_producer  (s3_producer),
    .lk_hit       (lk_hit),
    .lk_dist      (lk_dist),
    .lk_kind      (lk_kind),
    .s5_valid     (s5_valid),
    .s5_window    (s5_window),
    .s5_entry     (s5_entry),
    .s5_bypass    (s5_bypass),
    .s5_kind      (s5_kind),
    .s5_rob       (s5_rob),
    .s5_slot      (s5_slot)
  );

  // crossbar and final checks
  fv_crossbar #(
    .DEPTH (DEPTH)
  ) u_crossbar (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .s5_valid     (s5_valid),
    .s5_window    (s5_window),
    .s5_entry     (s5_entry),
    .s5_bypass    (s5_bypass),
    .s5_kind      (s5_kind),
    .s5_rob       (s5_rob),
    .s5_slot      (s5_slot),
    .entry_valid  (entry_valid),
    .entry_data   (entry_data),
    .pd_valid     (pd_valid),
    .pd_slot      (pd_slot),
    .pd_kind      (pd_kind),
    .pd_preg      (pd_preg),
    .pd_rob       (pd_rob)
  );

endmodule
