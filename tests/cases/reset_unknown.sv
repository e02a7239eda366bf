module fersmite_vp (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [7:0]   rn_valid,
  input  logic [7:0]   rn_load,
  input  logic [7:0]   rn_store,
  input  logic [159:0] rn_pc,
  input  logic [71:0]  rn_preg,
  input  logic [71:0]  rn_rob,
  output logic [3:0]   pd_valid,
  output logic [11:0]  pd_slot,
  output logic [3:0]   pd_kind,
  output logic [35:0]  pd_preg,
  output logic [35:0]  pd_rob,
  input  logic [3:0]   vf_valid,
  input  logic [35:0]  vf_rob,
  input  logic [255:0] vf_load_data,
  input  logic [255:0] vf_prod_data,
  output logic [3:0]   mm_mismatch,
  output logic         mm_flush,
  output logic [8:0]   mm_flush_rob,
  input  logic [3:0]   tr_valid,
  input  logic [79:0]  tr_pc,
  input  logic [31:0]  tr_dist,
  input  logic [3:0]   tr_kind,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // pd_valid is registered without a reset, so it stays unknown
  always_ff @(posedge core_clk) begin
    pd_valid <= pd_valid ^ rn_valid[3:0];
  end

  assign pd_slot = '0;
  assign pd_kind = '0;
  assign pd_preg = '0;
  assign pd_rob = '0;
  assign mm_mismatch = '0;
  assign mm_flush = 1'b0;
  assign mm_flush_rob = '0;
  assign apb_prdata = 32'h46560001;
  assign apb_pready = 1'b1;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
