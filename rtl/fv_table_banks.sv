module fv_table_banks
  import fv_pkg::*;
(
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         bist_active,

  // functional requests
  input  logic [19:0]  f_ce,
  input  logic [19:0]  f_we,
  input  logic [159:0] f_addr,
  input  logic [543:0] f_wd_dist,
  input  logic [127:0] f_wd_conf,

  // bist, shared by every macro
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [33:0]  bist_wd_dist,
  input  logic [31:0]  bist_wd_conf,

  output logic [543:0] dist_rd,
  output logic [127:0] conf_rd
);

  for (genvar b = 0; b < DIST_BANKS; b++) begin : g_dist
    fv_sram_dist u_bank (
      .clk         (clk),
      .scan_mode   (scan_mode),
      .scan_en     (scan_en),
      .bist_active (bist_active),
      .ce          (f_ce[b]),
      .we          (f_we[b]),
      .addr        (f_addr[b*ROW_BITS +: ROW_BITS]),
      .wd          (f_wd_dist[b*DIST_WORD_BITS +: DIST_WORD_BITS]),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wd     (bist_wd_dist),
      .rd          (dist_rd[b*DIST_WORD_BITS +: DIST_WORD_BITS])
    );
  end

  for (genvar b = 0; b < CONF_BANKS; b++) begin : g_conf
    fv_sram_conf u_bank (
      .clk         (clk),
      .scan_mode   (scan_mode),
      .scan_en     (scan_en),
      .bist_active (bist_active),
      .ce          (f_ce[DIST_BANKS + b]),
      .we          (f_we[DIST_BANKS + b]),
      .addr        (f_addr[(DIST_BANKS + b)*ROW_BITS +: ROW_BITS]),
      .wd          (f_wd_conf[b*CONF_WORD_BITS +: CONF_WORD_BITS]),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wd     (bist_wd_conf),
      .rd          (conf_rd[b*CONF_WORD_BITS +: CONF_WORD_BITS])
    );
  end

endmodule
