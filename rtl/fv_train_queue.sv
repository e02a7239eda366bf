module fv_train_queue
  import fv_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset_n,

  // control
  input  logic         train_enable,
  input  logic         running,
  input  logic         bist_active,

  // training lanes
  input  logic [3:0]   tr_valid,
  input  logic [79:0]  tr_pc,
  input  logic [31:0]  tr_dist,
  input  logic [3:0]   tr_kind,

  // candidates
  output logic [3:0]   tq_cand_ready,
  output logic [15:0]  tq_cand_dbank,
  output logic [31:0]  tq_cand_drow,
  output logic [7:0]   tq_cand_cbank,
  output logic [31:0]  tq_cand_crow,
  output logic         tq_head_aged,
  input  logic [2:0]   tq_issue_count,

  // write buffers
  output logic [19:0]  tq_wr_valid,
  output logic [159:0] tq_wr_row,
  output logic [543:0] tq_wr_data_dist,
  output logic [127:0] tq_wr_data_conf,
  output logic [19:0]  tq_wr_aged,
  input  logic [19:0]  tq_wr_grant,

  // table read data
  input  logic [543:0] dist_rd,
  input  logic [127:0] conf_rd,

  // events
  output logic [2:0]   ev_train_drop,
  output logic [2:0]   ev_counter_drop
);

  localparam int DEPTH = TRAIN_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int AGE_BITS = $clog2(AGE_LIMIT + 1);

  // pc_low holds the distance bank in bits 3:0, the confidence bank in bits
  // 4:3 and the counter index in bits 2:0. The distance bank is also kept
  // one-hot to shorten the in-flight check.
  typedef struct packed {
    logic [DIST_BANKS-1:0] dbank_select;
    logic [4:0]            pc_low;
    logic [TAG_BITS-1:0]   tag;
    logic [ROW_BITS-1:0]   drow;
    logic [ROW_BITS-1:0]   crow;
    logic [DIST_BITS-1:0]  distance;
    logic                  kind;
  } record_t;

  // input flops
  logic [LANES-1:0]           lane_valid;
  logic [LANES*PC_BITS-1:0]   lane_pc;
  logic [LANES*DIST_BITS-1:0] lane_dist;
  logic [LANES-1:0]           lane_kind;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= tr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_pc <= tr_pc;
    lane_dist <= tr_dist;
    lane_kind <= tr_kind;
  end

  // table fields of each lane
  record_t lane_record [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_record[lane].dbank_select = DIST_BANKS'(1) << lane_pc[lane*PC_BITS +: 4];
      lane_record[lane].pc_low = lane_pc[lane*PC_BITS +: 5];
      lane_record[lane].tag = lane_pc[lane*PC_BITS + 4 +: TAG_BITS];
      lane_record[lane].drow = lane_pc[lane*PC_BITS + 4 +: 8] ^ lane_pc[lane*PC_BITS + 12 +: 8];
      lane_record[lane].crow = lane_pc[lane*PC_BITS + 5 +: 8] ^ {1'b0, lane_pc[lane*PC_BITS + 13 +: 7]};
      lane_record[lane].distance = lane_dist[lane*DIST_BITS +: DIST_BITS];
      lane_record[lane].kind = lane_kind[lane];
    end
  end

  // queue state
  record_t                 entry [DEPTH];
  logic [DEPTH-1:0]        head_onehot;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic [AGE_BITS-1:0]     head_age;

  // lane order placement, dropping what does not fit
  logic                    enqueue_open;
  logic [LANES-1:0]        lane_take;
  logic [LANES-1:0]        lane_accept;
  logic [2:0]              lane_offset [LANES];
  logic [2:0]              accept_count;
  logic [2:0]              drop_count;
  logic [COUNT_BITS-1:0]   free;

  assign enqueue_open = train_enable & running & !bist_active;
  assign lane_take = lane_valid & {LANES{enqueue_open}};
  assign free = COUNT_BITS'(DEPTH) - count;

  always_comb begin
    accept_count = '0;
    drop_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_offset[lane] = accept_count;
      lane_accept[lane] = lane_take[lane] && COUNT_BITS'(accept_count) < free;
      accept_count = accept_count + 3'(lane_accept[lane]);
      drop_count = drop_count + 3'(lane_take[lane] & !lane_accept[lane]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_accept[lane]) begin
        entry[tail + POINTER_BITS'(lane_offset[lane])] <= lane_record[lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || bist_active) begin
      head_onehot <= DEPTH'(1);
      tail <= '0;
      count <= '0;
    end else begin
      head_onehot <= (head_onehot << tq_issue_count) | (head_onehot >> (DEPTH - int'(tq_issue_count)));
      tail <= tail + POINTER_BITS'(accept_count);
      count <= count + COUNT_BITS'(accept_count) - COUNT_BITS'(tq_issue_count);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || bist_active) begin
      ev_train_drop <= '0;
    end else begin
      ev_train_drop <= drop_count;
    end
  end

  // oldest four records
  record_t          cand [LANES];
  logic [LANES-1:0] cand_valid;

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      cand[position] = '0;
      for (int index = 0; index < DEPTH; index++) begin
        if (head_onehot[(index - position + DEPTH) % DEPTH]) begin
          cand[position] = entry[index];
        end
      end
      cand_valid[position] = count > COUNT_BITS'(position);
    end
  end

  // Each entry is checked against the three entries ahead of it and against
  // the banks in flight, so that the head select is the last step before
  // tq_cand_ready. Two records for the same counter of one word share pc[4:0]
  // and so the distance bank, which the bank compare already refuses.
  logic [DIST_BANKS-1:0] dist_busy;
  logic [CONF_BANKS-1:0] conf_busy;
  logic [DEPTH-1:0]      entry_blocked [LANES];

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_blocked[0][index] = |(entry[index].dbank_select & dist_busy) | conf_busy[entry[index].pc_low[4:3]];
      for (int distance = 1; distance < LANES; distance++) begin
        entry_blocked[distance][index] = entry_blocked[distance-1][index];
        if (entry[(index - distance + DEPTH) % DEPTH].pc_low[3:0] == entry[index].pc_low[3:0]) begin
          entry_blocked[distance][index] = 1'b1;
        end
        if (entry[(index - distance + DEPTH) % DEPTH].pc_low[4:3] == entry[index].pc_low[4:3] && entry[(index - distance + DEPTH) % DEPTH].crow != entry[index].crow) begin
          entry_blocked[distance][index] = 1'b1;
        end
      end
    end
  end

  // position k has k records ahead of it in the batch
  logic                  issue_open;
  logic [LANES-1:0]      cand_blocked;

  assign issue_open = running & !bist_active;

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      cand_blocked[position] = 1'b0;
      for (int index = 0; index < DEPTH; index++) begin
        if (head_onehot[(index - position + DEPTH) % DEPTH] && entry_blocked[position][index]) begin
          cand_blocked[position] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      if (position == 0) begin
        tq_cand_ready[position] = issue_open & cand_valid[position] & !cand_blocked[position];
      end else begin
        tq_cand_ready[position] = tq_cand_ready[position-1] & cand_valid[position] & !cand_blocked[position];
      end
    end
  end

  // fields of empty positions read as 0
  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      tq_cand_dbank[position*4 +: 4] = cand_valid[position] ? cand[position].pc_low[3:0] : '0;
      tq_cand_drow[position*ROW_BITS +: ROW_BITS] = cand_valid[position] ? cand[position].drow : '0;
      tq_cand_cbank[position*2 +: 2] = cand_valid[position] ? cand[position].pc_low[4:3] : '0;
      tq_cand_crow[position*ROW_BITS +: ROW_BITS] = cand_valid[position] ? cand[position].crow : '0;
    end
  end

  // head age
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || bist_active) begin
      head_age <= '0;
    end else if (count == '0 || tq_issue_count != '0) begin
      head_age <= '0;
    end else if (head_age != AGE_BITS'(AGE_LIMIT)) begin
      head_age <= head_age + 1'b1;
    end
  end

  assign tq_head_aged = head_age == AGE_BITS'(AGE_LIMIT);

  // read-modify-write of the issued records
  logic [LANES-1:0]           issue_valid;
  logic [LANES*4-1:0]         cand_dbank;
  logic [LANES*ROW_BITS-1:0]  cand_drow;
  logic [LANES*TAG_BITS-1:0]  cand_tag;
  logic [LANES*DIST_BITS-1:0] cand_dist;
  logic [LANES-1:0]           cand_kind;
  logic [LANES*2-1:0]         cand_cbank;
  logic [LANES*ROW_BITS-1:0]  cand_crow;
  logic [LANES*3-1:0]         cand_cidx;

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      issue_valid[position] = tq_issue_count > 3'(position);
      cand_dbank[position*4 +: 4] = cand[position].pc_low[3:0];
      cand_drow[position*ROW_BITS +: ROW_BITS] = cand[position].drow;
      cand_tag[position*TAG_BITS +: TAG_BITS] = cand[position].tag;
      cand_dist[position*DIST_BITS +: DIST_BITS] = cand[position].distance;
      cand_kind[position] = cand[position].kind;
      cand_cbank[position*2 +: 2] = cand[position].pc_low[4:3];
      cand_crow[position*ROW_BITS +: ROW_BITS] = cand[position].crow;
      cand_cidx[position*3 +: 3] = cand[position].pc_low[2:0];
    end
  end

  fv_train_update u_update (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .bist_active     (bist_active),
    .cand_dbank      (cand_dbank),
    .cand_drow       (cand_drow),
    .cand_tag        (cand_tag),
    .cand_dist       (cand_dist),
    .cand_kind       (cand_kind),
    .cand_cbank      (cand_cbank),
    .cand_crow       (cand_crow),
    .cand_cidx       (cand_cidx),
    .issue_valid     (issue_valid),
    .dist_busy       (dist_busy),
    .conf_busy       (conf_busy),
    .dist_rd         (dist_rd),
    .conf_rd         (conf_rd),
    .tq_wr_valid     (tq_wr_valid),
    .tq_wr_row       (tq_wr_row),
    .tq_wr_data_dist (tq_wr_data_dist),
    .tq_wr_data_conf (tq_wr_data_conf),
    .tq_wr_aged      (tq_wr_aged),
    .tq_wr_grant     (tq_wr_grant),
    .counter_drop    (ev_counter_drop)
  );

endmodule
