module fv_lookup_check
  import fv_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic         predict_enable,
  input  logic         running,
  input  logic [3:0]   threshold,

  // lanes in S2
  input  logic [3:0]   lane_valid,
  input  logic [3:0]   lane_won,
  input  logic [3:0]   lane_retry,
  input  logic [63:0]  lane_tag,
  input  logic [15:0]  lane_dbank,
  input  logic [7:0]   lane_cbank,
  input  logic [11:0]  lane_cidx,

  // macro read data in S3
  input  logic [543:0] dist_rd,
  input  logic [127:0] conf_rd,

  // results, valid in S4
  output logic [3:0]   lk_hit,
  output logic [31:0]  lk_dist,
  output logic [3:0]   lk_kind,
  output logic [3:0]   ev_lookup,
  output logic [3:0]   ev_conflict,
  output logic [3:0]   ev_parity
);

  logic [3:0]  lookup_q;
  logic [3:0]  won_q;
  logic [3:0]  retry_q;
  logic [15:0] tag_q [LANES];
  logic [15:0] dist_select_q [LANES];
  logic [3:0]  conf_select_q [LANES];
  logic [7:0]  counter_select_q [LANES];

  logic [15:0] dist_enable [LANES];
  logic [3:0]  conf_enable [LANES];
  logic [33:0] dist_word [LANES];
  logic [31:0] conf_word [LANES];
  logic [3:0]  counter [LANES];
  logic [7:0]  parity [LANES];
  logic [3:0]  parity_ok;
  logic [3:0]  hit;

  // s2 to s3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_q <= '0;
      won_q <= '0;
      retry_q <= '0;
      for (int l = 0; l < LANES; l++) begin
        tag_q[l] <= '0;
        dist_select_q[l] <= '0;
        conf_select_q[l] <= '0;
        counter_select_q[l] <= '0;
      end
    end else begin
      lookup_q <= lane_valid & {LANES{predict_enable & running}};
      won_q <= lane_won;
      retry_q <= lane_retry;
      for (int l = 0; l < LANES; l++) begin
        tag_q[l] <= lane_tag[l*TAG_BITS +: TAG_BITS];
        dist_select_q[l] <= 16'd1 << lane_dbank[l*4 +: 4];
        conf_select_q[l] <= 4'd1 << lane_cbank[l*2 +: 2];
        counter_select_q[l] <= 8'd1 << lane_cidx[l*3 +: 3];
      end
    end
  end

  // bank to lane select
  // the selects carry the won bit, so a bank that was not read never reaches the checks
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      dist_enable[l] = dist_select_q[l] & {DIST_BANKS{won_q[l]}};
      conf_enable[l] = conf_select_q[l] & {CONF_BANKS{won_q[l]}};
      dist_word[l] = '0;
      for (int b = 0; b < DIST_BANKS; b++) begin
        dist_word[l] |= {DIST_WORD_BITS{dist_enable[l][b]}} & dist_rd[b*DIST_WORD_BITS +: DIST_WORD_BITS];
      end
      conf_word[l] = '0;
      for (int b = 0; b < CONF_BANKS; b++) begin
        conf_word[l] |= {CONF_WORD_BITS{conf_enable[l][b]}} & conf_rd[b*CONF_WORD_BITS +: CONF_WORD_BITS];
      end
      counter[l] = '0;
      for (int i = 0; i < 8; i++) begin
        counter[l] |= {COUNTER_BITS{counter_select_q[l][i]}} & conf_word[l][i*COUNTER_BITS +: COUNTER_BITS];
      end
    end
  end

  // interleaved parity over bits 25:0
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < 8; j++) begin
        parity[l][j] = dist_word[l][j] ^ dist_word[l][j + 8] ^ dist_word[l][j + 16];
        if (j < 2) begin
          parity[l][j] = parity[l][j] ^ dist_word[l][j + 24];
        end
      end
      parity_ok[l] = parity[l] == dist_word[l][33:26];
    end
  end

  // table-side conditions
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      hit[l] = lookup_q[l] & won_q[l] & ~retry_q[l] & parity_ok[l] & (dist_word[l][15:0] == tag_q[l]) & dist_word[l][25] & (dist_word[l][23:16] != 8'd0) & (counter[l] >= threshold);
    end
  end

  // s3 to s4
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk_hit <= '0;
      lk_dist <= '0;
      lk_kind <= '0;
      ev_lookup <= '0;
      ev_conflict <= '0;
      ev_parity <= '0;
    end else begin
      lk_hit <= hit;
      for (int l = 0; l < LANES; l++) begin
        lk_dist[l*DIST_BITS +: DIST_BITS] <= {DIST_BITS{hit[l]}} & dist_word[l][23:16];
        lk_kind[l] <= hit[l] & dist_word[l][24];
      end
      ev_lookup <= lookup_q;
      ev_conflict <= lookup_q & ~won_q;
      ev_parity <= lookup_q & won_q & ~parity_ok;
    end
  end

endmodule
