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
  bit run_requested;

`ifdef MBIST_TAPS
  // the pass that each macro access belongs to, from its cycle within the run and its port values
  localparam int PASSES = 14;
  localparam int RUN_CYCLES = 5376;
  localparam int BACKGROUND_CYCLES = 2560;
  localparam logic [33:0] ALTERNATE = {17{2'b01}};
  localparam string PASS_NAME [PASSES] = '{"fill-reset", "solid-M0", "solid-M1", "solid-M2", "solid-M3", "solid-M4",
                                           "solid-M5", "checker-M0", "checker-M1", "checker-M2", "checker-M3",
                                           "checker-M4", "checker-M5", "fill-final"};

  int core_cycle;
  int fill_start;
  int run_start;

  always @(posedge core_clk) core_cycle++;

  `include "mbist_taps.svh"

  int reads [MACROS][PASSES];
  int writes [MACROS][PASSES];
  int stray [MACROS][PASSES];
  int outside [MACROS];

  task automatic record(input int macro, input int width, input logic we, input logic [7:0] addr, input logic [33:0] wd);
    int offset;
    int pass;
    int local_cycle;
    int slot;
    bit write;
    bit value;
    bit checkerboard;
    logic [7:0] address;
    logic [33:0] word;
    logic [33:0] mask;

    if (!run_requested) begin
      if (fill_start < 0) fill_start = core_cycle;
      offset = core_cycle - fill_start;
      pass = offset < 256 ? 0 : -1;
      write = 1'b1;
      value = 1'b0;
      checkerboard = 1'b0;
      address = 8'(offset);
    end else begin
      if (run_start < 0) run_start = core_cycle;
      offset = core_cycle - run_start;
      checkerboard = offset >= BACKGROUND_CYCLES && offset < 2 * BACKGROUND_CYCLES;
      local_cycle = offset % BACKGROUND_CYCLES;
      if (offset >= RUN_CYCLES) begin
        pass = -1;
      end else if (offset >= 2 * BACKGROUND_CYCLES) begin
        pass = PASSES - 1;
        write = 1'b1;
        value = 1'b0;
        address = 8'(offset - 2 * BACKGROUND_CYCLES);
      end else if (local_cycle < 256) begin
        pass = 1;
        write = 1'b1;
        value = 1'b0;
        address = 8'(local_cycle);
      end else if (local_cycle < 2304) begin
        // r0 w1 and r1 w0 upwards, then the same downwards
        slot = (local_cycle - 256) % 512;
        pass = 2 + (local_cycle - 256) / 512;
        write = slot % 2;
        value = (pass == 2 || pass == 4) ? write : !write;
        address = pass < 4 ? 8'(slot / 2) : 8'(255 - slot / 2);
      end else begin
        pass = 6;
        write = 1'b0;
        value = 1'b0;
        address = 8'(local_cycle - 2304);
      end
      if (pass > 0 && pass < PASSES - 1 && checkerboard) pass += 6;
    end

    if (pass < 0) begin
      outside[macro]++;
      return;
    end
    word = {34{value}} ^ (checkerboard ? ALTERNATE ^ {34{address[0]}} : 34'd0);
    mask = (34'd1 << width) - 34'd1;
    if (we === write && addr === address && (!write || (wd & mask) === (word & mask))) begin
      if (write) writes[macro][pass]++;
      else reads[macro][pass]++;
    end else begin
      stray[macro][pass]++;
    end
  endtask

  task automatic report_access();
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int pass = 0; pass < PASSES; pass++) begin
        $display("ACCESS %s %s %0d %s reads %0d writes %0d stray %0d", MACRO_NAME[macro], MACRO_TABLE[macro], MACRO_BANK[macro],
                 PASS_NAME[pass], reads[macro][pass], writes[macro][pass], stray[macro][pass]);
      end
      $display("ACCESS %s %s %0d outside reads 0 writes 0 stray %0d", MACRO_NAME[macro], MACRO_TABLE[macro], MACRO_BANK[macro],
               outside[macro]);
    end
  endtask
`endif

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
    run_requested = 1'b0;
`ifdef MBIST_TAPS
    fill_start = -1;
    run_start = -1;
`endif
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

    // the macros are idle from the end of the fill until the run takes them
    run_requested = 1'b1;
    apb_access(1'b1, ADDR_CTRL, CTRL_RESET | MBIST_RUN, rdata, error);
    if (error !== 1'b0) report("CTRL write starting the run refused");

    for (int i = 0; i < 4000; i++) begin
      apb_access(1'b0, ADDR_MBIST, '0, rdata, error);
      if (error !== 1'b0) report("MBIST read refused");
      if (rdata[31] === 1'b1) break;
    end

    $display("MBIST %h: done %b, running %b, fail bits %05h, expected %05h", rdata, rdata[31], rdata[30], rdata[19:0], expected[19:0]);
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (rdata[bit_index] !== 1'b0) begin
        $display("MBIST fail bit %0d %b: %s bank %0d", bit_index, rdata[bit_index], bit_index < 16 ? "distance" : "confidence",
                 bit_index < 16 ? bit_index : bit_index - 16);
      end
    end
    if (rdata[31] !== 1'b1) report("MBIST never done");
    if (rdata[30] !== 1'b0) report("MBIST still running when done");
    if (rdata[19:0] !== expected[19:0]) report($sformatf("fail bits %05h, expected %05h", rdata[19:0], expected[19:0]));

`ifdef MBIST_TAPS
    report_access();
`endif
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
