module fv_rename_capture
  import fv_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic [7:0]   rn_valid,
  input  logic [7:0]   rn_load,
  input  logic [7:0]   rn_store,
  input  logic [159:0] rn_pc,
  input  logic [71:0]  rn_preg,
  input  logic [71:0]  rn_rob,

  output logic [7:0]   s1_valid,
  output logic [7:0]   s1_load,
  output logic [7:0]   s1_store,
  output logic [159:0] s1_pc,
  output logic [71:0]  s1_preg,
  output logic [71:0]  s1_rob,
  output logic [63:0]  s1_drow,
  output logic [63:0]  s1_crow
);

  logic [63:0] distance_row;
  logic [63:0] confidence_row;

  // row hashes, the only logic ahead of the flops
  always_comb begin
    for (int s = 0; s < RENAME_SLOTS; s++) begin
      distance_row[s*ROW_BITS +: ROW_BITS] = rn_pc[s*PC_BITS + 4 +: 8] ^ rn_pc[s*PC_BITS + 12 +: 8];
      confidence_row[s*ROW_BITS +: ROW_BITS] = rn_pc[s*PC_BITS + 5 +: 8] ^ {1'b0, rn_pc[s*PC_BITS + 13 +: 7]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= '0;
      s1_load <= '0;
      s1_store <= '0;
      s1_pc <= '0;
      s1_preg <= '0;
      s1_rob <= '0;
      s1_drow <= '0;
      s1_crow <= '0;
    end else begin
      s1_valid <= rn_valid;
      s1_load <= rn_load;
      s1_store <= rn_store;
      s1_pc <= rn_pc;
      s1_preg <= rn_preg;
      s1_rob <= rn_rob;
      s1_drow <= distance_row;
      s1_crow <= confidence_row;
    end
  end

endmodule
