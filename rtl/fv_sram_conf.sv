module fv_sram_conf (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        bist_active,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wd,

  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wd,

  output logic [31:0] rd
);

  logic        select_ce;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wd;
  logic [31:0] macro_rd;
  logic [31:0] input_fold;
  logic [31:0] bypass;
  logic        bypass_clk;

  // bist or functional port
  assign select_ce = bist_active ? bist_ce : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wd = bist_active ? bist_wd : wd;

  assign macro_ce = select_ce & ~scan_mode;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_rd),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wd),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // scan bypass
  // the enable is taken before the scan_mode gate, because the pin itself is constant in test
  assign input_fold = macro_wd ^ {22'd0, macro_addr, macro_we, select_ce};

  fv_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (scan_mode),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass <= input_fold;
  end

  assign rd = scan_mode ? bypass : macro_rd;

endmodule
