module fersmite_vp (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // rename
  input  logic [7:0]   rn_valid,
  input  logic [7:0]   rn_load,
  input  logic [7:0]   rn_store,
  input  logic [159:0] rn_pc,
  input  logic [71:0]  rn_preg,
  input  logic [71:0]  rn_rob,

  // prediction
  output logic [3:0]   pd_valid,
  output logic [11:0]  pd_slot,
  output logic [3:0]   pd_kind,
  output logic [35:0]  pd_preg,
  output logic [35:0]  pd_rob,

  // verify
  input  logic [3:0]   vf_valid,
  input  logic [35:0]  vf_rob,
  input  logic [255:0] vf_load_data,
  input  logic [255:0] vf_prod_data,
  output logic [3:0]   mm_mismatch,
  output logic         mm_flush,
  output logic [8:0]   mm_flush_rob,

  // training
  input  logic [3:0]   tr_valid,
  input  logic [79:0]  tr_pc,
  input  logic [31:0]  tr_dist,
  input  logic [3:0]   tr_kind,

  // apb
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

endmodule
