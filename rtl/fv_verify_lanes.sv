module fv_verify_lanes (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic [3:0]   vf_valid,
  input  logic [35:0]  vf_rob,
  input  logic [255:0] vf_load_data,
  input  logic [255:0] vf_prod_data,
  output logic [3:0]   mm_mismatch,
  output logic         mm_flush,
  output logic [8:0]   mm_flush_rob
);

  import fv_pkg::*;

  // a is older than b by rob age
  function automatic logic older(input logic [ROB_BITS-1:0] a, input logic [ROB_BITS-1:0] b);
    if (a[ROB_BITS-1] == b[ROB_BITS-1]) begin
      return a[ROB_BITS-2:0] < b[ROB_BITS-2:0];
    end
    return a[ROB_BITS-2:0] > b[ROB_BITS-2:0];
  endfunction

  // input registers
  logic [LANES-1:0]           valid_in;
  logic [LANES*ROB_BITS-1:0]  rob_in;
  logic [LANES*DATA_BITS-1:0] load_in;
  logic [LANES*DATA_BITS-1:0] prod_in;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      valid_in <= '0;
      rob_in <= '0;
      load_in <= '0;
      prod_in <= '0;
    end else begin
      valid_in <= vf_valid;
      rob_in <= vf_rob;
      load_in <= vf_load_data;
      prod_in <= vf_prod_data;
    end
  end

  // compare
  logic [LANES-1:0]          differ;
  logic [LANES*ROB_BITS-1:0] rob_compared;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      differ[l] = valid_in[l] && (load_in[l*DATA_BITS +: DATA_BITS] != prod_in[l*DATA_BITS +: DATA_BITS]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mm_mismatch <= '0;
      rob_compared <= '0;
    end else begin
      mm_mismatch <= differ;
      rob_compared <= rob_in;
    end
  end

  // oldest mismatch, lower lane on a tie
  logic [ROB_BITS-1:0] rob_lane [LANES];
  logic                pick_low_pair;
  logic                pick_high_pair;
  logic [ROB_BITS-1:0] low_pair_rob;
  logic [ROB_BITS-1:0] high_pair_rob;
  logic                low_pair_valid;
  logic                high_pair_valid;
  logic                pick_high;
  logic [ROB_BITS-1:0] oldest_rob;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rob_lane[l] = rob_compared[l*ROB_BITS +: ROB_BITS];
    end
  end

  assign pick_low_pair = mm_mismatch[1] && (!mm_mismatch[0] || older(rob_lane[1], rob_lane[0]));
  assign pick_high_pair = mm_mismatch[3] && (!mm_mismatch[2] || older(rob_lane[3], rob_lane[2]));
  assign low_pair_rob = pick_low_pair ? rob_lane[1] : rob_lane[0];
  assign high_pair_rob = pick_high_pair ? rob_lane[3] : rob_lane[2];
  assign low_pair_valid = mm_mismatch[0] || mm_mismatch[1];
  assign high_pair_valid = mm_mismatch[2] || mm_mismatch[3];
  assign pick_high = high_pair_valid && (!low_pair_valid || older(high_pair_rob, low_pair_rob));
  assign oldest_rob = pick_high ? high_pair_rob : low_pair_rob;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mm_flush <= 1'b0;
      mm_flush_rob <= '0;
    end else begin
      mm_flush <= |mm_mismatch;
      mm_flush_rob <= (|mm_mismatch) ? oldest_rob : '0;
    end
  end

endmodule
