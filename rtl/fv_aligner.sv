module fv_aligner
  import fv_pkg::*;
#(
  parameter  int DEPTH = WINDOW_DEPTH,
  localparam int ENTRY_BITS = 1 + PREG_BITS + ROB_BITS,
  localparam int RANK_BITS = $clog2(RECORDED_OPS),
  localparam int RENAME_SLOT_BITS = $clog2(RENAME_SLOTS)
) (
  input  logic                                    core_clk,
  input  logic                                    core_reset_n,

  // S2
  input  logic [2:0]                              op_count,
  input  logic [LANES-1:0]                        lane_valid,
  input  logic [LANES*RENAME_SLOT_BITS-1:0]       lane_slot,
  input  logic [LANES*RANK_BITS-1:0]              lane_rank,
  input  logic [LANES*ROB_BITS-1:0]               lane_rob,

  // S3
  input  logic [SLOT_BITS-1:0]                    s3_base,
  input  logic [(RECORDED_OPS-1)*ENTRY_BITS-1:0]  s3_producer,

  // S4
  input  logic [LANES-1:0]                        lk_hit,
  input  logic [LANES*DIST_BITS-1:0]              lk_dist,
  input  logic [LANES-1:0]                        lk_kind,

  // S5
  output logic [LANES-1:0]                        s5_valid,
  output logic [LANES-1:0]                        s5_window,
  output logic [LANES*SLOT_BITS-1:0]              s5_entry,
  output logic [LANES*ENTRY_BITS-1:0]             s5_bypass,
  output logic [LANES-1:0]                        s5_kind,
  output logic [LANES*ROB_BITS-1:0]               s5_rob,
  output logic [LANES*RENAME_SLOT_BITS-1:0]       s5_slot
);

  localparam int REACH_BITS = SLOT_BITS + 1;
  localparam logic [REACH_BITS-1:0] DEPTH_WIDE = REACH_BITS'(DEPTH);
  localparam logic [SLOT_BITS-1:0] DEPTH_LOW = SLOT_BITS'(DEPTH % (1 << SLOT_BITS));

  // S3 registers
  logic [LANES-1:0]                  s3_lane_valid;
  logic [LANES*RENAME_SLOT_BITS-1:0] s3_lane_slot;
  logic [LANES*RANK_BITS-1:0]        s3_lane_rank;
  logic [LANES*ROB_BITS-1:0]         s3_lane_rob;
  logic [2:0]                        s3_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      s3_lane_valid <= '0;
    end else begin
      s3_lane_valid <= lane_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_lane_slot <= lane_slot;
    s3_lane_rank <= lane_rank;
    s3_lane_rob <= lane_rob;
    s3_count <= op_count;
  end

  // the next group is in S2 now, so both counts are known here
  logic [3:0] advance;

  assign advance = 4'(s3_count) + 4'(op_count);

  // S4 registers
  logic [LANES-1:0]                  s4_lane_valid;
  logic [LANES*RENAME_SLOT_BITS-1:0] s4_lane_slot;
  logic [LANES*RANK_BITS-1:0]        s4_lane_rank;
  logic [LANES*ROB_BITS-1:0]         s4_lane_rob;
  logic [REACH_BITS-1:0]             s4_position [LANES];
  logic [SLOT_BITS-1:0]              s4_position_wrap [LANES];
  logic [REACH_BITS-1:0]             s4_limit [LANES];
  logic [ENTRY_BITS-1:0]             s4_producer [RECORDED_OPS-1];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      s4_lane_valid <= '0;
    end else begin
      s4_lane_valid <= s3_lane_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s4_lane_slot <= s3_lane_slot;
    s4_lane_rank <= s3_lane_rank;
    s4_lane_rob <= s3_lane_rob;
    for (int p = 0; p < RECORDED_OPS - 1; p++) begin
      s4_producer[p] <= s3_producer[p*ENTRY_BITS +: ENTRY_BITS];
    end
  end

  // load position, its wrapped copy and reach limit
  for (genvar l = 0; l < LANES; l++) begin : g_s3_lane
    logic [RANK_BITS-1:0]  rank;
    logic [REACH_BITS-1:0] position;

    assign rank = s3_lane_rank[l*RANK_BITS +: RANK_BITS];
    assign position = REACH_BITS'(s3_base) + REACH_BITS'(rank);

    always_ff @(posedge core_clk) begin
      s4_position[l] <= position;
      s4_position_wrap[l] <= position[SLOT_BITS-1:0] + DEPTH_LOW;
      s4_limit[l] <= DEPTH_WIDE + REACH_BITS'(rank) - REACH_BITS'(advance);
    end
  end

  // S4 alignment
  for (genvar l = 0; l < LANES; l++) begin : g_s4_lane
    logic [DIST_BITS-1:0]  distance;
    logic [RANK_BITS-1:0]  rank;
    logic                  near;
    logic                  bypass;
    logic                  window;
    logic                  wrap;
    logic [SLOT_BITS-1:0]  entry;
    logic [RANK_BITS-1:0]  producer_rank;
    logic [ENTRY_BITS-1:0] producer;

    assign distance = lk_dist[l*DIST_BITS +: DIST_BITS];
    assign rank = s4_lane_rank[l*RANK_BITS +: RANK_BITS];

    assign near = (distance <= DIST_BITS'(rank));
    assign bypass = near & (distance != '0);
    assign window = !near & (REACH_BITS'(distance) <= s4_limit[l]);

    assign wrap = (REACH_BITS'(distance) > s4_position[l]);
    assign entry = wrap ? s4_position_wrap[l] - distance : s4_position[l][SLOT_BITS-1:0] - distance;

    assign producer_rank = rank - distance[RANK_BITS-1:0];

    always_comb begin
      producer = '0;
      for (int p = 0; p < RECORDED_OPS - 1; p++) begin
        producer |= s4_producer[p] & {ENTRY_BITS{producer_rank == RANK_BITS'(p)}};
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        s5_valid[l] <= 1'b0;
      end else begin
        s5_valid[l] <= s4_lane_valid[l] & lk_hit[l] & (bypass | window);
      end
    end

    always_ff @(posedge core_clk) begin
      s5_window[l] <= window;
      s5_entry[l*SLOT_BITS +: SLOT_BITS] <= entry;
      s5_bypass[l*ENTRY_BITS +: ENTRY_BITS] <= producer;
      s5_kind[l] <= lk_kind[l];
    end
  end

  always_ff @(posedge core_clk) begin
    s5_rob <= s4_lane_rob;
    s5_slot <= s4_lane_slot;
  end

endmodule
