module fv_bank_arbiter
  import fv_pkg::*;
(
  input  logic         predict_enable,
  input  logic         running,

  // lookups by rename slot
  input  logic [7:0]   slot_lookup,
  input  logic [31:0]  slot_dbank,
  input  logic [63:0]  slot_drow,
  input  logic [15:0]  slot_cbank,
  input  logic [63:0]  slot_crow,
  input  logic [31:0]  lane_select,

  // training queue
  input  logic [3:0]   tq_cand_ready,
  input  logic [15:0]  tq_cand_dbank,
  input  logic [31:0]  tq_cand_drow,
  input  logic [7:0]   tq_cand_cbank,
  input  logic [31:0]  tq_cand_crow,
  input  logic         tq_head_aged,
  input  logic [19:0]  tq_wr_valid,
  input  logic [159:0] tq_wr_row,
  input  logic [543:0] tq_wr_data_dist,
  input  logic [127:0] tq_wr_data_conf,
  input  logic [19:0]  tq_wr_aged,
  output logic [2:0]   tq_issue_count,
  output logic [19:0]  tq_wr_grant,

  // macro requests
  output logic [19:0]  f_ce,
  output logic [19:0]  f_we,
  output logic [159:0] f_addr,
  output logic [543:0] f_wd_dist,
  output logic [127:0] f_wd_conf,

  output logic [3:0]   lane_won
);

  localparam int CANDIDATES = 4;

  logic       lookup_enable;
  logic [7:0] active;

  logic [3:0] dbank [RENAME_SLOTS];
  logic [7:0] drow [RENAME_SLOTS];
  logic [1:0] cbank [RENAME_SLOTS];
  logic [7:0] crow [RENAME_SLOTS];

  logic [3:0] cand_dbank [CANDIDATES];
  logic [7:0] cand_drow [CANDIDATES];
  logic [1:0] cand_cbank [CANDIDATES];
  logic [7:0] cand_crow [CANDIDATES];

  logic [7:0] same_dist_bank [RENAME_SLOTS];
  logic [7:0] same_dist_word [RENAME_SLOTS];
  logic [7:0] same_conf_bank [RENAME_SLOTS];
  logic [7:0] same_conf_word [RENAME_SLOTS];

  logic [7:0] dist_first;
  logic [7:0] conf_first;
  logic [7:0] dist_lose;
  logic [7:0] conf_lose;
  logic [7:0] dist_aged;
  logic [7:0] conf_aged;
  logic [7:0] dist_won;
  logic [7:0] conf_won;

  logic [15:0] dist_decode [RENAME_SLOTS];
  logic [3:0]  conf_decode [RENAME_SLOTS];
  logic [15:0] cand_dist_decode [CANDIDATES];
  logic [3:0]  cand_conf_decode [CANDIDATES];

  logic        head_take;
  logic [15:0] dist_aged_write;
  logic [15:0] dist_aged_read;
  logic [15:0] dist_aged_take;
  logic [3:0]  conf_aged_write;
  logic [3:0]  conf_aged_read;
  logic [3:0]  conf_aged_take;

  logic [3:0] cand_dist_lookup;
  logic [3:0] cand_dist_share;
  logic [3:0] cand_conf_lookup;
  logic [3:0] cand_conf_share;
  logic [3:0] cand_conf_head;
  logic [3:0] issue_free;
  logic [3:0] issue_ok;
  logic [3:0] issued;

  logic [15:0] dist_lookup_use;
  logic [15:0] dist_lookup;
  logic [15:0] dist_grant;
  logic [15:0] dist_train_read;
  logic [7:0]  dist_lookup_row [DIST_BANKS];
  logic [7:0]  dist_train_row [DIST_BANKS];
  logic [7:0]  dist_other_row [DIST_BANKS];
  logic [3:0]  conf_lookup_use;
  logic [3:0]  conf_lookup;
  logic [3:0]  conf_grant;
  logic [3:0]  conf_train_read;
  logic [7:0]  conf_lookup_row [CONF_BANKS];
  logic [7:0]  conf_train_row [CONF_BANKS];
  logic [7:0]  conf_other_row [CONF_BANKS];

  assign lookup_enable = predict_enable & running;
  assign active = slot_lookup & {RENAME_SLOTS{lookup_enable}};

  // unpack the slot and candidate fields
  always_comb begin
    for (int s = 0; s < RENAME_SLOTS; s++) begin
      dbank[s] = slot_dbank[s*4 +: 4];
      drow[s] = slot_drow[s*ROW_BITS +: ROW_BITS];
      cbank[s] = slot_cbank[s*2 +: 2];
      crow[s] = slot_crow[s*ROW_BITS +: ROW_BITS];
      dist_decode[s] = 16'd1 << dbank[s];
      conf_decode[s] = 4'd1 << cbank[s];
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_dbank[i] = tq_cand_dbank[i*4 +: 4];
      cand_drow[i] = tq_cand_drow[i*ROW_BITS +: ROW_BITS];
      cand_cbank[i] = tq_cand_cbank[i*2 +: 2];
      cand_crow[i] = tq_cand_crow[i*ROW_BITS +: ROW_BITS];
      cand_dist_decode[i] = 16'd1 << cand_dbank[i];
      cand_conf_decode[i] = 4'd1 << cand_cbank[i];
    end
  end

  // slot pair compares, straight from the capture flops
  always_comb begin
    for (int s = 0; s < RENAME_SLOTS; s++) begin
      for (int t = 0; t < RENAME_SLOTS; t++) begin
        same_dist_bank[s][t] = dbank[s] == dbank[t];
        same_dist_word[s][t] = drow[s] == drow[t];
        same_conf_bank[s][t] = cbank[s] == cbank[t];
        same_conf_word[s][t] = crow[s] == crow[t];
      end
    end
  end

  // aged training accesses
  assign head_take = running & tq_head_aged & tq_cand_ready[0];
  assign dist_aged_write = {DIST_BANKS{running}} & tq_wr_valid[15:0] & tq_wr_aged[15:0];
  assign dist_aged_read = {DIST_BANKS{head_take}} & cand_dist_decode[0];
  assign dist_aged_take = dist_aged_write | dist_aged_read;
  assign conf_aged_write = {CONF_BANKS{running}} & tq_wr_valid[19:16] & tq_wr_aged[19:16];
  assign conf_aged_read = {CONF_BANKS{head_take}} & cand_conf_decode[0];
  assign conf_aged_take = conf_aged_write | conf_aged_read;

  // lowest lookup slot in a bank reads it, later slots share or lose
  always_comb begin
    for (int s = 0; s < RENAME_SLOTS; s++) begin
      dist_first[s] = active[s];
      conf_first[s] = active[s];
      for (int t = 0; t < s; t++) begin
        dist_first[s] &= ~(active[t] & same_dist_bank[t][s]);
        conf_first[s] &= ~(active[t] & same_conf_bank[t][s]);
      end
    end
    for (int s = 0; s < RENAME_SLOTS; s++) begin
      dist_lose[s] = 1'b0;
      conf_lose[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        dist_lose[s] |= dist_first[t] & same_dist_bank[t][s] & ~same_dist_word[t][s];
        conf_lose[s] |= conf_first[t] & same_conf_bank[t][s] & ~same_conf_word[t][s];
      end
      dist_aged[s] = |(dist_decode[s] & dist_aged_take);
      conf_aged[s] = |(conf_decode[s] & conf_aged_take);
    end
  end

  assign dist_won = active & ~dist_lose & ~dist_aged;
  assign conf_won = active & ~conf_lose & ~conf_aged;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_won[l] = |(lane_select[l*RENAME_SLOTS +: RENAME_SLOTS] & dist_won & conf_won);
    end
  end

  // training reads against the lookups of the same banks
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_dist_lookup[i] = 1'b0;
      cand_dist_share[i] = 1'b0;
      cand_conf_lookup[i] = 1'b0;
      cand_conf_share[i] = 1'b0;
      for (int s = 0; s < RENAME_SLOTS; s++) begin
        cand_dist_lookup[i] |= active[s] & (dbank[s] == cand_dbank[i]);
        cand_dist_share[i] |= dist_first[s] & (dbank[s] == cand_dbank[i]) & (drow[s] == cand_drow[i]);
        cand_conf_lookup[i] |= active[s] & (cbank[s] == cand_cbank[i]);
        cand_conf_share[i] |= conf_first[s] & (cbank[s] == cand_cbank[i]) & (crow[s] == cand_crow[i]);
      end
      cand_conf_head[i] = head_take & (cand_cbank[0] == cand_cbank[i]) & (cand_crow[0] == cand_crow[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      issue_free[i] = running & tq_cand_ready[i] & (~cand_dist_lookup[i] | cand_dist_share[i]) & (~cand_conf_lookup[i] | cand_conf_share[i] | cand_conf_head[i]);
    end
  end

  // an aged head issues whatever the lookups do, the others issue in order
  assign issue_ok = {issue_free[3:1], issue_free[0] | head_take};
  assign issued[0] = issue_ok[0];
  assign issued[1] = &issue_ok[1:0];
  assign issued[2] = &issue_ok[2:0];
  assign issued[3] = &issue_ok[3:0];

  always_comb begin
    tq_issue_count = 3'd0;
    for (int i = 0; i < CANDIDATES; i++) begin
      tq_issue_count = tq_issue_count + {2'b00, issued[i]};
    end
  end

  // distance banks
  // issue is in order, so a bank's training row is that of its oldest candidate
  always_comb begin
    for (int b = 0; b < DIST_BANKS; b++) begin
      dist_lookup_use[b] = 1'b0;
      dist_lookup_row[b] = '0;
      for (int s = 0; s < RENAME_SLOTS; s++) begin
        dist_lookup_use[b] |= active[s] & dist_decode[s][b];
        dist_lookup_row[b] |= {ROW_BITS{dist_first[s] & dist_decode[s][b]}} & drow[s];
      end
      dist_train_read[b] = 1'b0;
      dist_train_row[b] = '0;
      for (int i = CANDIDATES - 1; i >= 0; i--) begin
        dist_train_read[b] |= issued[i] & cand_dist_decode[i][b];
        if (cand_dist_decode[i][b]) begin
          dist_train_row[b] = cand_drow[i];
        end
      end
    end
  end

  assign dist_lookup = dist_lookup_use & ~dist_aged_take;
  assign dist_grant = {DIST_BANKS{running}} & tq_wr_valid[15:0] & (tq_wr_aged[15:0] | ~dist_lookup_use);

  // confidence banks
  always_comb begin
    for (int b = 0; b < CONF_BANKS; b++) begin
      conf_lookup_use[b] = 1'b0;
      conf_lookup_row[b] = '0;
      for (int s = 0; s < RENAME_SLOTS; s++) begin
        conf_lookup_use[b] |= active[s] & conf_decode[s][b];
        conf_lookup_row[b] |= {ROW_BITS{conf_first[s] & conf_decode[s][b]}} & crow[s];
      end
      conf_train_read[b] = 1'b0;
      conf_train_row[b] = '0;
      for (int i = CANDIDATES - 1; i >= 0; i--) begin
        conf_train_read[b] |= issued[i] & cand_conf_decode[i][b];
        if (cand_conf_decode[i][b]) begin
          conf_train_row[b] = cand_crow[i];
        end
      end
    end
  end

  assign conf_lookup = conf_lookup_use & ~conf_aged_take;
  assign conf_grant = {CONF_BANKS{running}} & tq_wr_valid[19:16] & (tq_wr_aged[19:16] | ~conf_lookup_use);

  assign tq_wr_grant = {conf_grant, dist_grant};

  // macro pins
  // a pending write and the oldest candidate's read never share a bank, so the address
  // other than a lookup's comes from flops alone and the late lookup row is selected last
  always_comb begin
    for (int b = 0; b < DIST_BANKS; b++) begin
      f_ce[b] = dist_lookup[b] | dist_grant[b] | dist_train_read[b];
      f_we[b] = dist_grant[b];
      dist_other_row[b] = tq_wr_valid[b] ? tq_wr_row[b*ROW_BITS +: ROW_BITS] : dist_train_row[b];
      f_addr[b*ROW_BITS +: ROW_BITS] = dist_lookup[b] ? dist_lookup_row[b] : dist_other_row[b];
    end
    for (int b = 0; b < CONF_BANKS; b++) begin
      f_ce[DIST_BANKS + b] = conf_lookup[b] | conf_grant[b] | conf_train_read[b];
      f_we[DIST_BANKS + b] = conf_grant[b];
      conf_other_row[b] = tq_wr_valid[DIST_BANKS + b] ? tq_wr_row[(DIST_BANKS + b)*ROW_BITS +: ROW_BITS] : conf_train_row[b];
      f_addr[(DIST_BANKS + b)*ROW_BITS +: ROW_BITS] = conf_lookup[b] ? conf_lookup_row[b] : conf_other_row[b];
    end
  end

  assign f_wd_dist = tq_wr_data_dist;
  assign f_wd_conf = tq_wr_data_conf;

endmodule
