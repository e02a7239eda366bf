`timescale 1ns / 1ps

module mbist_tb;

  localparam real CORE_PERIOD_NS = 0.893;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 30.0;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MBIST = 12'h010;
  localparam logic [31:0] CTRL_RESET = 32'h00000020;
  localparam logic [31:0] MBIST_RUN = 32'h00000100;

  logic         core_clk;
  logic         core_rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic [7:0]   rn_valid;
  logic [7:0]   rn_load;
  logic [7:0]   rn_store;
  logic [159:0] rn_pc;
  logic [71:0]  rn_preg;
  logic [71:0]  rn_rob;
  logic [3:0]   pd_valid;
  logic [11:0]  pd_slot;
  logic [3:0]   pd_kind;
  logic [35:0]  pd_preg;
  logic [35:0]  pd_rob;
  logic [3:0]   vf_valid;
  logic [35:0]  vf_rob;
  logic [255:0] vf_load_data;
  logic [255:0] vf_prod_data;
  logic [3:0]   mm_mismatch;
  logic         mm_flush;
  logic [8:0]   mm_flush_rob;
  logic [3:0]   tr_valid;
  logic [79:0]  tr_pc;
  logic [31:0]  tr_dist;
  logic [3:0]   tr_kind;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  fersmite_vp dut (.*);

  int errors;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.1;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  task automatic report(input string what);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, what);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge apb_clk);
    #0.5;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #0.5;
    apb_penable = 1'b1;
    for (int waits = 0; waits < 400; waits++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
    end
    if (apb_pready !== 1'b1) report($sformatf("access to %h never completes", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    logic [31:0] expected;
    logic [31:0] rdata;
    logic error;
    errors = 0;
    if (!$value$plusargs("expect_fail=%h", expected)) expected = '0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    rn_valid = '0;
    rn_load = '0;
    rn_store = '0;
    rn_pc = '0;
    rn_preg = '0;
    rn_rob = '0;
    vf_valid = '0;
    vf_rob = '0;
    vf_load_data = '0;
    vf_prod_data = '0;
    tr_valid = '0;
    tr_pc = '0;
    tr_dist = '0;
    tr_kind = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // ready once the fill after reset is done and the control word is resent
    rdata = '0;
    for (int i = 0; i < 400; i++) begin
      apb_access(1'b0, ADDR_STATUS, '0, rdata, error);
      if (error === 1'b0 && rdata[1:0] === 2'b01) break;
    end
    if (rdata[1:0] !== 2'b01) report($sformatf("core side never ready, STATUS %h", rdata));

    apb_access(1'b0, ADDR_MBIST, '0, rdata, error);
    if (error !== 1'b0 || rdata !== '0) report($sformatf("MBIST before the run %h, pslverr %b", rdata, error));

    apb_access(1'b1, ADDR_CTRL, CTRL_RESET | MBIST_RUN, rdata, error);
    if (error !== 1'b0) report("CTRL write starting the run refused");

    for (int i = 0; i < 4000; i++) begin
      apb_access(1'b0, ADDR_MBIST, '0, rdata, error);
      if (error !== 1'b0) report("MBIST read refused");
      if (rdata[31] === 1'b1) break;
    end

    $display("MBIST %h: done %b, running %b, fail bits %05h, expected %05h", rdata, rdata[31], rdata[30], rdata[19:0], expected[19:0]);
    if (rdata[31] !== 1'b1) report("MBIST never done");
    if (rdata[30] !== 1'b0) report("MBIST still running when done");
    if (rdata[19:0] !== expected[19:0]) report($sformatf("fail bits %05h, expected %05h", rdata[19:0], expected[19:0]));

    if (errors == 0) $display("MBIST PASS");
    else $error("MBIST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $error("MBIST check timed out");
    $finish;
  end

endmodule
