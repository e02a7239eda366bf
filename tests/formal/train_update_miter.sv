module train_update_miter (
  input logic         core_clk,
  input logic         core_reset_n,
  input logic         bist_active,
  input logic [15:0]  cand_dbank,
  input logic [31:0]  cand_drow,
  input logic [63:0]  cand_tag,
  input logic [31:0]  cand_dist,
  input logic [3:0]   cand_kind,
  input logic [7:0]   cand_cbank,
  input logic [31:0]  cand_crow,
  input logic [11:0]  cand_cidx,
  input logic [3:0]   issue_valid,
  input logic [543:0] dist_rd,
  input logic [127:0] conf_rd,
  input logic [19:0]  tq_wr_grant
);

  // outputs of the rtl and of the mutant, in port order
  logic [894:0] outputs;
  logic [894:0] mutant_outputs;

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
    .dist_busy       (outputs[15:0]),
    .conf_busy       (outputs[19:16]),
    .dist_rd         (dist_rd),
    .conf_rd         (conf_rd),
    .tq_wr_valid     (outputs[39:20]),
    .tq_wr_row       (outputs[199:40]),
    .tq_wr_data_dist (outputs[743:200]),
    .tq_wr_data_conf (outputs[871:744]),
    .tq_wr_aged      (outputs[891:872]),
    .tq_wr_grant     (tq_wr_grant),
    .counter_drop    (outputs[894:892])
  );

  fv_train_update_mutant u_mutant (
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
    .dist_busy       (mutant_outputs[15:0]),
    .conf_busy       (mutant_outputs[19:16]),
    .dist_rd         (dist_rd),
    .conf_rd         (conf_rd),
    .tq_wr_valid     (mutant_outputs[39:20]),
    .tq_wr_row       (mutant_outputs[199:40]),
    .tq_wr_data_dist (mutant_outputs[743:200]),
    .tq_wr_data_conf (mutant_outputs[871:744]),
    .tq_wr_aged      (mutant_outputs[891:872]),
    .tq_wr_grant     (tq_wr_grant),
    .counter_drop    (mutant_outputs[894:892])
  );

  always_comb begin
    assert (mutant_outputs == outputs);
  end

endmodule
