module fv_train_update
  import fv_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         bist_active,

  // oldest four records, and those that issue
  input  logic [15:0]  cand_dbank,
  input  logic [31:0]  cand_drow,
  input  logic [63:0]  cand_tag,
  input  logic [31:0]  cand_dist,
  input  logic [3:0]   cand_kind,
  input  logic [7:0]   cand_cbank,
  input  logic [31:0]  cand_crow,
  input  logic [11:0]  cand_cidx,
  input  logic [3:0]   issue_valid,

  // banks with a read-modify-write in flight
  output logic [15:0]  dist_busy,
  output logic [3:0]   conf_busy,

  // table read data
  input  logic [543:0] dist_rd,
  input  logic [127:0] conf_rd,

  // write buffers
  output logic [19:0]  tq_wr_valid,
  output logic [159:0] tq_wr_row,
  output logic [543:0] tq_wr_data_dist,
  output logic [127:0] tq_wr_data_conf,
  output logic [19:0]  tq_wr_aged,
  input  logic [19:0]  tq_wr_grant,

  output logic [2:0]   counter_drop
);

  localparam int DW = DIST_WORD_BITS;
  localparam int CW = CONF_WORD_BITS;
  localparam int COUNTERS = CW / COUNTER_BITS;
  localparam logic [COUNTER_BITS-1:0] COUNTER_MAX = '1;
  localparam int AGE_BITS = $clog2(AGE_LIMIT + 1);

  // banks of the issued records
  logic [DIST_BANKS-1:0] issue_dist_bank;
  logic [CONF_BANKS-1:0] issue_conf_bank;

  always_comb begin
    issue_dist_bank = '0;
    issue_conf_bank = '0;
    for (int record = 0; record < LANES; record++) begin
      if (issue_valid[record]) begin
        issue_dist_bank[cand_dbank[record*4 +: 4]] = 1'b1;
        issue_conf_bank[cand_cbank[record*2 +: 2]] = 1'b1;
      end
    end
  end

  // read stage, with each record's banks held one-hot
  logic [LANES-1:0]      stage_valid;
  logic [DIST_BANKS-1:0] stage_dist_bank;
  logic [CONF_BANKS-1:0] stage_conf_bank;
  logic [DIST_BANKS-1:0] stage_dist_select [LANES];
  logic [CONF_BANKS-1:0] stage_conf_select [LANES];
  logic [1:0]            stage_cbank [LANES];
  logic [2:0]            stage_cidx [LANES];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || bist_active) begin
      stage_valid <= '0;
      stage_dist_bank <= '0;
      stage_conf_bank <= '0;
      for (int record = 0; record < LANES; record++) begin
        stage_dist_select[record] <= '0;
        stage_conf_select[record] <= '0;
      end
    end else begin
      stage_valid <= issue_valid;
      stage_dist_bank <= issue_dist_bank;
      stage_conf_bank <= issue_conf_bank;
      for (int record = 0; record < LANES; record++) begin
        stage_dist_select[record] <= issue_valid[record] ? DIST_BANKS'(1) << cand_dbank[record*4 +: 4] : '0;
        stage_conf_select[record] <= issue_valid[record] ? CONF_BANKS'(1) << cand_cbank[record*2 +: 2] : '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int record = 0; record < LANES; record++) begin
      stage_cbank[record] <= cand_cbank[record*2 +: 2];
      stage_cidx[record] <= cand_cidx[record*3 +: 3];
    end
  end

  assign dist_busy = stage_dist_bank | tq_wr_valid[DIST_BANKS-1:0];
  assign conf_busy = stage_conf_bank | tq_wr_valid[MACROS-1:DIST_BANKS];

  // unconfirmed word of each candidate
  logic [DW-1:0] cand_word [LANES];

  for (genvar record = 0; record < LANES; record++) begin : g_record
    logic       kind;
    logic [7:0] parity;

    assign kind = cand_kind[record] & (cand_dist[record*DIST_BITS +: DIST_BITS] != '0);

    fv_dist_parity u_parity (
      .data   ({1'b0, kind, cand_dist[record*DIST_BITS +: DIST_BITS], cand_tag[record*TAG_BITS +: TAG_BITS]}),
      .parity (parity)
    );

    assign cand_word[record] = {parity, 1'b0, kind, cand_dist[record*DIST_BITS +: DIST_BITS], cand_tag[record*TAG_BITS +: TAG_BITS]};
  end

  // first candidate of each bank
  logic [DW-1:0]       dist_pick_word [DIST_BANKS];
  logic [ROW_BITS-1:0] dist_pick_row [DIST_BANKS];
  logic [ROW_BITS-1:0] conf_pick_row [CONF_BANKS];

  always_comb begin
    for (int bank = 0; bank < DIST_BANKS; bank++) begin
      dist_pick_word[bank] = '0;
      dist_pick_row[bank] = '0;
      for (int record = LANES - 1; record >= 0; record--) begin
        if (cand_dbank[record*4 +: 4] == 4'(bank)) begin
          dist_pick_word[bank] = cand_word[record];
          dist_pick_row[bank] = cand_drow[record*ROW_BITS +: ROW_BITS];
        end
      end
    end
    for (int bank = 0; bank < CONF_BANKS; bank++) begin
      conf_pick_row[bank] = '0;
      for (int record = LANES - 1; record >= 0; record--) begin
        if (cand_cbank[record*2 +: 2] == 2'(bank)) begin
          conf_pick_row[bank] = cand_crow[record*ROW_BITS +: ROW_BITS];
        end
      end
    end
  end

  // distance words, compared with the unconfirmed word held in the buffer
  logic [DIST_BANKS-1:0] dist_same;
  logic [DIST_BANKS-1:0] dist_changed;

  for (genvar bank = 0; bank < DIST_BANKS; bank++) begin : g_dist
    logic [DW-1:0] old_word;
    logic [DW-1:0] expected;
    logic [7:0]    old_parity;
    logic          parity_good;
    logic          fields_equal;

    assign old_word = dist_rd[bank*DW +: DW];
    assign expected = tq_wr_data_dist[bank*DW +: DW];

    fv_dist_parity u_parity (
      .data   (old_word[25:0]),
      .parity (old_parity)
    );

    assign parity_good = old_parity == old_word[33:26];
    assign fields_equal = old_word[24:0] == expected[24:0];
    assign dist_same[bank] = parity_good & fields_equal & (expected[23:16] != '0);

    // a confirmed word of the same producer already holds the new value
    assign dist_changed[bank] = dist_same[bank] ? !old_word[25] : old_word != expected;
  end

  // producer test of each record
  logic [LANES-1:0] record_same;

  always_comb begin
    for (int record = 0; record < LANES; record++) begin
      record_same[record] = |(stage_dist_select[record] & dist_same);
    end
  end

  // old counter of each record
  logic [COUNTER_BITS-1:0] record_count [LANES];
  logic [LANES-1:0]        record_conf_changed;
  logic [LANES-1:0]        record_drop;

  always_comb begin
    for (int record = 0; record < LANES; record++) begin
      record_count[record] = conf_rd[{stage_cbank[record], stage_cidx[record], 2'b00} +: COUNTER_BITS];
      if (record_same[record]) begin
        record_conf_changed[record] = stage_valid[record] & (record_count[record] != COUNTER_MAX);
      end else begin
        record_conf_changed[record] = stage_valid[record] & (record_count[record] != '0);
      end
      record_drop[record] = stage_valid[record] & record_same[record] & (record_count[record] == COUNTER_MAX);
    end
  end

  // confidence words, counters of one word merged
  logic [CONF_BANKS-1:0] conf_changed;
  logic [CW-1:0]         conf_new [CONF_BANKS];

  for (genvar bank = 0; bank < CONF_BANKS; bank++) begin : g_conf
    always_comb begin
      conf_changed[bank] = 1'b0;
      for (int record = 0; record < LANES; record++) begin
        conf_changed[bank] = conf_changed[bank] | (stage_conf_select[record][bank] & record_conf_changed[record]);
      end
    end

    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
      logic [COUNTER_BITS-1:0] old_count;
      logic [COUNTER_BITS-1:0] next_count;
      logic                    hit;
      logic                    same;

      assign old_count = conf_rd[bank*CW + counter*COUNTER_BITS +: COUNTER_BITS];
      assign next_count = (old_count == COUNTER_MAX) ? old_count : old_count + 1'b1;

      always_comb begin
        hit = 1'b0;
        same = 1'b0;
        for (int record = 0; record < LANES; record++) begin
          if (stage_conf_select[record][bank] && stage_cidx[record] == 3'(counter)) begin
            hit = 1'b1;
          end
          same = same | (stage_conf_select[record][bank] & (stage_cidx[record] == 3'(counter)) & record_same[record]);
        end
      end

      always_comb begin
        if (!hit) begin
          conf_new[bank][counter*COUNTER_BITS +: COUNTER_BITS] = old_count;
        end else if (same) begin
          conf_new[bank][counter*COUNTER_BITS +: COUNTER_BITS] = next_count;
        end else begin
          conf_new[bank][counter*COUNTER_BITS +: COUNTER_BITS] = '0;
        end
      end
    end
  end

  // increments lost at saturation
  logic [2:0] drop_total;

  always_comb begin
    drop_total = '0;
    for (int record = 0; record < LANES; record++) begin
      drop_total = drop_total + 3'(record_drop[record]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || bist_active) begin
      counter_drop <= '0;
    end else begin
      counter_drop <= drop_total;
    end
  end

  // A buffer is never loaded while it holds a word, because its bank is in
  // flight, so the age needs no load term and stays off the late path.
  logic [MACROS-1:0]   write_load;
  logic [MACROS-1:0]   write_valid;
  logic [AGE_BITS-1:0] write_age [MACROS];

  assign write_load = {conf_changed & stage_conf_bank, dist_changed & stage_dist_bank};

  always_ff @(posedge core_clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!core_reset_n || bist_active) begin
        write_valid[macro] <= 1'b0;
        write_age[macro] <= '0;
      end else begin
        write_valid[macro] <= write_load[macro] | (write_valid[macro] & !tq_wr_grant[macro]);
        if (!write_valid[macro] || tq_wr_grant[macro]) begin
          write_age[macro] <= '0;
        end else if (write_age[macro] != AGE_BITS'(AGE_LIMIT)) begin
          write_age[macro] <= write_age[macro] + 1'b1;
        end
      end
    end
  end

  // An idle bank takes the row and unconfirmed word of its first candidate
  // every cycle. If that record issues, the buffer holds them through the
  // read stage, which then only sets confirmed and its parity bit (27).
  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < DIST_BANKS; bank++) begin
      if (!dist_busy[bank]) begin
        tq_wr_row[bank*ROW_BITS +: ROW_BITS] <= dist_pick_row[bank];
        tq_wr_data_dist[bank*DW +: DW] <= dist_pick_word[bank];
      end else if (stage_dist_bank[bank]) begin
        tq_wr_data_dist[bank*DW + 25] <= dist_same[bank];
        tq_wr_data_dist[bank*DW + 27] <= tq_wr_data_dist[bank*DW + 27] ^ dist_same[bank];
      end
    end
    for (int bank = 0; bank < CONF_BANKS; bank++) begin
      if (!conf_busy[bank]) begin
        tq_wr_row[(DIST_BANKS+bank)*ROW_BITS +: ROW_BITS] <= conf_pick_row[bank];
      end
      if (stage_conf_bank[bank]) begin
        tq_wr_data_conf[bank*CW +: CW] <= conf_new[bank];
      end
    end
  end

  assign tq_wr_valid = write_valid;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      tq_wr_aged[macro] = write_valid[macro] && write_age[macro] == AGE_BITS'(AGE_LIMIT);
    end
  end

endmodule
