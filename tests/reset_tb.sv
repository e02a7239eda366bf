`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 0.893;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 30.0;
  localparam int CORE_CYCLES = 600;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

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
  bit released;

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
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, what);
  endtask

  // control outputs, checked on the falling edge of their own clock once the resets are released
  always @(negedge core_clk) begin
    if (released) begin
      if ($isunknown(pd_valid)) report($sformatf("pd_valid %b", pd_valid));
      if ($isunknown(pd_slot)) report($sformatf("pd_slot %b", pd_slot));
      if ($isunknown(pd_kind)) report($sformatf("pd_kind %b", pd_kind));
      if ($isunknown(pd_preg)) report($sformatf("pd_preg %b", pd_preg));
      if ($isunknown(pd_rob)) report($sformatf("pd_rob %b", pd_rob));
      if ($isunknown(mm_mismatch)) report($sformatf("mm_mismatch %b", mm_mismatch));
      if ($isunknown(mm_flush)) report($sformatf("mm_flush %b", mm_flush));
      if ($isunknown(mm_flush_rob)) report($sformatf("mm_flush_rob %b", mm_flush_rob));
    end
  end

  always @(negedge apb_clk) begin
    if (released) begin
      if ($isunknown(apb_pready)) report($sformatf("apb_pready %b", apb_pready));
      if ($isunknown(apb_pslverr)) report($sformatf("apb_pslverr %b", apb_pslverr));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) report($sformatf("apb_prdata %h on a completed access", apb_prdata));
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    @(posedge apb_clk);
    #0.5;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge apb_clk);
    #0.5;
    apb_penable = 1'b1;
    for (int waits = 0; waits < 200; waits++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) report($sformatf("read of %h never completes", address));
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] rdata;
    logic error;
    errors = 0;
    released = 1'b0;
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

    // both resets at their minimum length from an unknown start
    #(RESET_NS);
    @(negedge core_clk);
    released = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // through the initialization fill and the first accesses
    fork
      repeat (CORE_CYCLES) @(posedge core_clk);
      begin
        apb_read(ADDR_ID, rdata, error);
        if (error !== 1'b0 || rdata !== 32'h46560001) report($sformatf("ID read %h, pslverr %b", rdata, error));
        for (int i = 0; i < 40; i++) begin
          apb_read(ADDR_STATUS, rdata, error);
          if (rdata[0] === 1'b1) break;
        end
        if (rdata[0] !== 1'b1) report($sformatf("core side never ready, STATUS %h", rdata));
      end
    join

    if (errors == 0) $display("RESET PASS");
    else $error("RESET FAIL: %0d unknown outputs", errors);
    $finish;
  end

  initial begin
    #20000;
    $error("reset check timed out");
    $finish;
  end

endmodule
