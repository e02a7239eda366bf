`timescale 1ns / 1ps

module fersmite_vp_tb;

  localparam int WINDOW = 256;
  localparam int HISTORY = 1024;
  localparam int RING = 16;
  localparam int RANDOM_MAX = 8192;
  localparam int MBIST_CYCLES = 5376;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MBIST = 12'h010;
  localparam logic [11:0] ADDR_LOOKUPS = 12'h020;
  localparam logic [11:0] ADDR_PREDICTIONS = 12'h024;
  localparam logic [11:0] ADDR_CONFLICTS = 12'h028;
  localparam logic [11:0] ADDR_PARITY = 12'h02C;
  localparam logic [11:0] ADDR_TRAIN_DROPS = 12'h038;
  localparam logic [11:0] ADDR_COUNTER_DROPS = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h46560001;
  localparam logic [31:0] CTRL_RESET = 32'h00000020;

  // ports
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

  fersmite_vp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .rn_valid(rn_valid),
    .rn_load(rn_load),
    .rn_store(rn_store),
    .rn_pc(rn_pc),
    .rn_preg(rn_preg),
    .rn_rob(rn_rob),
    .pd_valid(pd_valid),
    .pd_slot(pd_slot),
    .pd_kind(pd_kind),
    .pd_preg(pd_preg),
    .pd_rob(pd_rob),
    .vf_valid(vf_valid),
    .vf_rob(vf_rob),
    .vf_load_data(vf_load_data),
    .vf_prod_data(vf_prod_data),
    .mm_mismatch(mm_mismatch),
    .mm_flush(mm_flush),
    .mm_flush_rob(mm_flush_rob),
    .tr_valid(tr_valid),
    .tr_pc(tr_pc),
    .tr_dist(tr_dist),
    .tr_kind(tr_kind),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns;
  string test_name;
  int errors;
  int seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.893;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #2.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", edge_count + 1, message);
    if (errors == 2000) finish_run();
  endtask

  // staged inputs of the next core cycle
  logic [7:0]  stage_valid;
  logic [7:0]  stage_load;
  logic [7:0]  stage_store;
  logic [19:0] stage_pc [8];
  logic [8:0]  stage_preg [8];
  logic [8:0]  next_rob;
  logic [3:0]  stage_tr_valid;
  logic [19:0] stage_tr_pc [4];
  logic [7:0]  stage_tr_dist [4];
  logic        stage_tr_kind [4];
  logic [3:0]  stage_vf_valid;
  logic [8:0]  stage_vf_rob [4];
  logic [63:0] stage_vf_load [4];
  logic [63:0] stage_vf_prod [4];
  logic [3:0]  stage_must;
  logic [3:0]  stage_must_not;

  task automatic clear_stage();
    stage_valid = '0;
    stage_load = '0;
    stage_store = '0;
    stage_tr_valid = '0;
    stage_vf_valid = '0;
    stage_must = '0;
    stage_must_not = '0;
    for (int i = 0; i < 8; i++) begin
      stage_pc[i] = 20'(i * 4099 + 17);
      stage_preg[i] = 9'(i * 37 + 5);
    end
    for (int i = 0; i < 4; i++) begin
      stage_tr_pc[i] = '0;
      stage_tr_dist[i] = '0;
      stage_tr_kind[i] = 1'b0;
      stage_vf_rob[i] = '0;
      stage_vf_load[i] = '0;
      stage_vf_prod[i] = '0;
    end
  endtask

  task automatic put_slot(input int slot, input bit load, input bit store, input logic [19:0] pc, input logic [8:0] preg);
    stage_valid[slot] = 1'b1;
    stage_load[slot] = load;
    stage_store[slot] = store;
    stage_pc[slot] = pc;
    stage_preg[slot] = preg;
  endtask

  task automatic put_train(input int lane, input logic [19:0] pc, input int distance, input bit kind);
    stage_tr_valid[lane] = 1'b1;
    stage_tr_pc[lane] = pc;
    stage_tr_dist[lane] = 8'(distance);
    stage_tr_kind[lane] = kind;
    if (distance > 0) trained[{pc, kind, 8'(distance)}] = 1'b1;
  endtask

  task automatic put_verify(input int lane, input logic [8:0] rob, input logic [63:0] load_data, input logic [63:0] prod_data);
    stage_vf_valid[lane] = 1'b1;
    stage_vf_rob[lane] = rob;
    stage_vf_load[lane] = load_data;
    stage_vf_prod[lane] = prod_data;
  endtask

  // applies the staged inputs as the next cycle and clears the stage
  task automatic step();
    int position;
    @(negedge core_clk);
    position = 0;
    for (int i = 0; i < 8; i++) begin
      rn_pc[i*20 +: 20] = stage_pc[i];
      rn_preg[i*9 +: 9] = stage_preg[i];
      rn_rob[i*9 +: 9] = next_rob + 9'(position);
      if (stage_valid[i]) position++;
    end
    rn_valid = stage_valid;
    rn_load = stage_load;
    rn_store = stage_store;
    next_rob = next_rob + 9'(position);
    for (int i = 0; i < 4; i++) begin
      tr_pc[i*20 +: 20] = stage_tr_pc[i];
      tr_dist[i*8 +: 8] = stage_tr_dist[i];
      tr_kind[i] = stage_tr_kind[i];
      vf_rob[i*9 +: 9] = stage_vf_rob[i];
      vf_load_data[i*64 +: 64] = stage_vf_load[i];
      vf_prod_data[i*64 +: 64] = stage_vf_prod[i];
    end
    tr_valid = stage_tr_valid;
    vf_valid = stage_vf_valid;
    drive_must = stage_must;
    drive_must_not = stage_must_not;
    clear_stage();
    applied_steps++;
    // the ticket is taken at the fork, because a later step may move the count first
    fork
      automatic int ticket = applied_steps;
      drop_after_one_cycle(ticket);
    join_none
  endtask

  // staged inputs last one cycle, so a pause for an apb access is idle
  int applied_steps;

  task automatic drop_after_one_cycle(input int mine);
    @(negedge core_clk);
    if (applied_steps == mine) begin
      rn_valid = '0;
      tr_valid = '0;
      vf_valid = '0;
      drive_must = '0;
      drive_must_not = '0;
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) step();
  endtask

  task automatic train(input logic [19:0] pc, input int distance, input bit kind, input int times);
    for (int i = 0; i < times; i++) begin
      put_train(0, pc, distance, kind);
      step();
      idle(5);
    end
    idle(12);
  endtask

  // prediction scoreboard
  bit trained [logic [28:0]];
  logic [8:0] history_preg [HISTORY];
  logic [8:0] history_rob [HISTORY];
  bit history_kind [HISTORY];
  int history_count;
  int history_floor;
  int edge_count;
  int release_edges;
  logic [3:0] drive_must;
  logic [3:0] drive_must_not;
  bit check_enable;
  bit soundness_enable;

  int ring_cycle [RING];
  int ring_lookups [RING];
  int ring_slot [RING][4];
  logic [19:0] ring_pc [RING][4];
  int ring_global [RING][4];
  logic [8:0] ring_rob [RING][4];
  logic [3:0] ring_must [RING];
  logic [3:0] ring_must_not [RING];

  longint count_uops;
  longint count_predictions;
  longint count_groups_full;
  int measure_from;
  int measure_to;
  int last_prediction_cycle;
  int predictions_in_cycle;

  function automatic int kind_at(input int index);
    return history_kind[index % HISTORY];
  endfunction

  int reset_edges;

  always @(posedge core_clk) begin
    if (!core_rst_n) reset_edges <= reset_edges + 1;
    else reset_edges <= 0;
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_edges <= 0;
      history_floor <= history_count;
      for (int i = 0; i < RING; i++) ring_cycle[i] <= -1;
    end else begin
      release_edges <= release_edges + 1;
    end
  end

  always @(posedge core_clk) begin
    int memory;
    int lookups;
    int slot_index;
    int index;
    edge_count = edge_count + 1;
    index = edge_count % RING;
    ring_cycle[index] = -1;
    if (core_rst_n && release_edges >= 3) begin
      memory = 0;
      lookups = 0;
      for (int i = 0; i < 8; i++) begin
        if (rn_valid[i] && (rn_load[i] || rn_store[i]) && memory < 6) begin
          slot_index = history_count % HISTORY;
          history_preg[slot_index] = rn_preg[i*9 +: 9];
          history_rob[slot_index] = rn_rob[i*9 +: 9];
          history_kind[slot_index] = rn_store[i];
          if (!rn_store[i] && lookups < 4) begin
            ring_slot[index][lookups] = i;
            ring_pc[index][lookups] = rn_pc[i*20 +: 20];
            ring_global[index][lookups] = history_count;
            ring_rob[index][lookups] = rn_rob[i*9 +: 9];
            lookups++;
          end
          history_count++;
          memory++;
        end
      end
      ring_cycle[index] = edge_count;
      ring_lookups[index] = lookups;
      ring_must[index] = drive_must;
      ring_must_not[index] = drive_must_not;
      if (edge_count >= measure_from && edge_count < measure_to) count_uops += $countones(rn_valid);
    end
    sample_virus(index);
  end

  // outputs seen at the falling edge belong to cycle edge_count + 1
  always @(negedge core_clk) begin
    int cycle;
    int index;
    cycle = edge_count + 1;
    predictions_in_cycle = $countones(pd_valid);
    if (predictions_in_cycle > 0) last_prediction_cycle = cycle;
    if (cycle >= measure_from + 6 && cycle < measure_to + 6) count_predictions += predictions_in_cycle;
    if (!core_rst_n && reset_edges >= 2 && check_enable) begin
      if (pd_valid !== '0 || pd_slot !== '0 || pd_kind !== '0 || pd_preg !== '0 || pd_rob !== '0 ||
          mm_mismatch !== '0 || mm_flush !== 1'b0 || mm_flush_rob !== '0)
        fail("pd_* or mm_* not 0 in core reset");
    end
    if (core_rst_n && check_enable) begin
      if (!mm_flush && mm_flush_rob !== '0) fail($sformatf("mm_flush_rob %h without mm_flush", mm_flush_rob));
      index = (cycle - 6) % RING;
      for (int lane = 0; lane < 4; lane++) begin
        if (pd_valid[lane] !== 1'b1) begin
          if (pd_valid[lane] !== 1'b0) fail($sformatf("pd_valid[%0d] unknown", lane));
          if (pd_slot[lane*3 +: 3] !== '0 || pd_kind[lane] !== 1'b0 || pd_preg[lane*9 +: 9] !== '0 || pd_rob[lane*9 +: 9] !== '0)
            fail($sformatf("lane %0d fields not 0 without pd_valid", lane));
          if (ring_cycle[index] == cycle - 6 && ring_must[index][lane] && lane < ring_lookups[index])
            fail($sformatf("lane %0d of group %0d not predicted (pc %h)", lane, cycle - 6, ring_pc[index][lane]));
        end else if (ring_cycle[index] != cycle - 6 || lane >= ring_lookups[index]) begin
          fail($sformatf("lane %0d predicted without a looked-up load in group %0d", lane, cycle - 6));
        end else begin
          if (ring_must_not[index][lane])
            fail($sformatf("lane %0d of group %0d predicted (pc %h, producer preg %h rob %h)", lane, cycle - 6,
                           ring_pc[index][lane], pd_preg[lane*9 +: 9], pd_rob[lane*9 +: 9]));
          if (pd_slot[lane*3 +: 3] != 3'(ring_slot[index][lane]))
            fail($sformatf("lane %0d slot expected %0d seen %0d", lane, ring_slot[index][lane], pd_slot[lane*3 +: 3]));
          if (soundness_enable) check_producer(index, lane);
        end
      end
    end
  end

  // the named producer must be the d-th recorded op before the load for a trained distance
  task automatic check_producer(input int index, input int lane);
    int load;
    int producer;
    bit found;
    logic [8:0] age;
    load = ring_global[index][lane];
    found = 1'b0;
    for (int distance = 1; distance < 256 && !found; distance++) begin
      producer = load - distance;
      if (producer < history_floor || producer < 0 || load - producer >= HISTORY) continue;
      if (!trained.exists({ring_pc[index][lane], history_kind[producer % HISTORY], 8'(distance)})) continue;
      if (history_preg[producer % HISTORY] == pd_preg[lane*9 +: 9] && history_rob[producer % HISTORY] == pd_rob[lane*9 +: 9] &&
          history_kind[producer % HISTORY] == pd_kind[lane]) found = 1'b1;
    end
    if (!found)
      fail($sformatf("lane %0d of group %0d (pc %h) names preg %h rob %h kind %0d, which no trained distance reaches",
                     lane, edge_count - 5, ring_pc[index][lane], pd_preg[lane*9 +: 9], pd_rob[lane*9 +: 9], pd_kind[lane]));
    age = ring_rob[index][lane] - pd_rob[lane*9 +: 9];
    if (age == 0 || age > 255) fail($sformatf("lane %0d producer rob %h not older than load rob %h", lane, pd_rob[lane*9 +: 9], ring_rob[index][lane]));
  endtask

  // power virus conditions
  // Every condition is checked in each cycle of the measured window and fails once, at its first
  // violation. A group, its verify lanes and its training lanes share a cycle, its lookups reach
  // the macros one cycle later and its predictions come six cycles later.
  localparam logic [159:0] RENAME_PC_UPPER = {8{20'hfffe0}};
  localparam logic [79:0] TRAIN_PC_UPPER = {4{20'hfffe0}};

  int virus_memory_groups;
  int virus_lane_cycles;
  int virus_alternate_cycles;
  int virus_prediction_cycles;
  int virus_bank_cycles;
  int virus_groups_checked;
  int virus_predictions_checked;
  int virus_banks_checked;
  bit virus_memory_failed;
  bit virus_lane_failed;
  bit virus_alternate_failed;
  bit virus_prediction_failed;
  bit virus_bank_failed;

  int bank_lookups [RING];
  int bank_records [RING];
  logic [3:0] lookup_dist_bank [RING][4];
  logic [9:0] lookup_conf_word [RING][4];
  logic [3:0] record_dist_bank [RING][4];
  logic [9:0] record_conf_word [RING][4];
  logic [159:0] previous_pc;
  logic [71:0]  previous_preg;
  logic [255:0] previous_load_data;
  logic [255:0] previous_prod_data;
  logic [79:0]  previous_tr_pc;

  function automatic logic [9:0] confidence_word(input logic [19:0] pc);
    return {pc[4:3], pc[12:5] ^ {1'b0, pc[19:13]}};
  endfunction


  // rename pc above the bank bits, rename preg, verify data and training pc above the bank bits
  function automatic bit alternates();
    return ((rn_pc ^ previous_pc) & RENAME_PC_UPPER) == RENAME_PC_UPPER && (rn_preg ^ previous_preg) == '1 &&
           (vf_load_data ^ previous_load_data) == '1 && (vf_prod_data ^ previous_prod_data) == '1 &&
           ((tr_pc ^ previous_tr_pc) & TRAIN_PC_UPPER) == TRAIN_PC_UPPER;
  endfunction

  // called at the rising edge that samples the group of cycle edge_count
  task automatic sample_virus(input int index);
    int memory;
    int lookups;
    int records;
    memory = 0;
    lookups = 0;
    records = 0;
    for (int i = 0; i < 8; i++) begin
      if (rn_valid[i] && (rn_load[i] || rn_store[i])) begin
        if (!rn_store[i] && memory < 6 && lookups < 4) begin
          lookup_dist_bank[index][lookups] = rn_pc[i*20 +: 4];
          lookup_conf_word[index][lookups] = confidence_word(rn_pc[i*20 +: 20]);
          lookups++;
        end
        memory++;
      end
    end
    bank_lookups[index] = lookups;
    for (int lane = 0; lane < 4; lane++)
      if (tr_valid[lane]) begin
        record_dist_bank[index][records] = tr_pc[lane*20 +: 4];
        record_conf_word[index][records] = confidence_word(tr_pc[lane*20 +: 20]);
        records++;
      end
    bank_records[index] = records;

    if (edge_count >= measure_from && edge_count < measure_to) begin
      virus_groups_checked++;
      if (memory == 6) virus_memory_groups++;
      else if (!virus_memory_failed) begin
        virus_memory_failed = 1'b1;
        fail($sformatf("virus memory ops: group of cycle %0d carries %0d, not 6", edge_count, memory));
      end
      if (vf_valid == 4'hf && tr_valid == 4'hf) virus_lane_cycles++;
      else if (!virus_lane_failed) begin
        virus_lane_failed = 1'b1;
        fail($sformatf("virus busy ports: cycle %0d has verify lanes %b, training lanes %b", edge_count, vf_valid, tr_valid));
      end
      if (alternates()) virus_alternate_cycles++;
      else if (!virus_alternate_failed) begin
        virus_alternate_failed = 1'b1;
        fail($sformatf("virus alternating data: cycle %0d is not the complement of cycle %0d", edge_count, edge_count - 1));
      end
    end
    previous_pc = rn_pc;
    previous_preg = rn_preg;
    previous_load_data = vf_load_data;
    previous_prod_data = vf_prod_data;
    previous_tr_pc = tr_pc;
  endtask

  // The banks are taken from the ports, the bench's own view of what reaches the macros. In cycle
  // n the distance banks serve the lookups of group n - 1, the reads of the records of cycle n - 2
  // and the writes of the records of cycle n - 4, and each needs a bank of its own. The confidence
  // banks serve one access for each word, so two words must never share a bank.
  logic [15:0] dist_used;
  logic [9:0]  conf_used [4];
  bit          conf_taken [4];
  bit          banks_apart;

  task automatic claim(input logic [3:0] dist_bank, input logic [9:0] conf_word);
    if (dist_used[dist_bank]) banks_apart = 1'b0;
    dist_used[dist_bank] = 1'b1;
    if (conf_taken[conf_word[9:8]] && conf_used[conf_word[9:8]] != conf_word) banks_apart = 1'b0;
    conf_taken[conf_word[9:8]] = 1'b1;
    conf_used[conf_word[9:8]] = conf_word;
  endtask

  always @(negedge core_clk) begin
    int cycle;
    int accesses;
    cycle = edge_count + 1;
    if (cycle >= measure_from + 6 && cycle < measure_to + 6) begin
      virus_predictions_checked++;
      if (pd_valid == 4'hf) virus_prediction_cycles++;
      else if (!virus_prediction_failed) begin
        virus_prediction_failed = 1'b1;
        fail($sformatf("virus busy ports: cycle %0d has predictions %b for the group of cycle %0d", cycle, pd_valid, cycle - 6));
      end
    end
    if (edge_count >= measure_from + 1 && edge_count < measure_to + 1) begin
      dist_used = '0;
      for (int bank = 0; bank < 4; bank++) conf_taken[bank] = 1'b0;
      banks_apart = 1'b1;
      accesses = 0;
      for (int i = 0; i < bank_lookups[(edge_count - 1) % RING]; i++) begin
        claim(lookup_dist_bank[(edge_count - 1) % RING][i], lookup_conf_word[(edge_count - 1) % RING][i]);
        accesses++;
      end
      for (int i = 0; i < bank_records[(edge_count - 2) % RING]; i++) begin
        claim(record_dist_bank[(edge_count - 2) % RING][i], record_conf_word[(edge_count - 2) % RING][i]);
        accesses++;
      end
      for (int i = 0; i < bank_records[(edge_count - 4) % RING]; i++) begin
        claim(record_dist_bank[(edge_count - 4) % RING][i], record_conf_word[(edge_count - 4) % RING][i]);
        accesses++;
      end
      virus_banks_checked++;
      if (banks_apart) virus_bank_cycles++;
      else if (!virus_bank_failed) begin
        virus_bank_failed = 1'b1;
        fail($sformatf("virus banks: cycle %0d puts two of its %0d accesses on one distance bank or two words on one confidence bank",
                       edge_count, accesses));
      end
    end
  end

  task automatic report_virus();
    int cycles;
    cycles = measure_to - measure_from;
    $display("workload: six memory ops in %0d of %0d groups", virus_memory_groups, virus_groups_checked);
    $display("workload: four predictions in %0d of %0d cycles", virus_prediction_cycles, virus_predictions_checked);
    $display("workload: four verify and four training lanes in %0d of %0d cycles", virus_lane_cycles, virus_groups_checked);
    $display("workload: data alternates in %0d of %0d cycles", virus_alternate_cycles, virus_groups_checked);
    $display("workload: every access on a bank of its own in %0d of %0d cycles", virus_bank_cycles, virus_banks_checked);
    if (virus_groups_checked != cycles || virus_predictions_checked != cycles || virus_banks_checked != cycles)
      fail($sformatf("virus checks covered %0d groups, %0d prediction cycles and %0d bank cycles of %0d", virus_groups_checked,
                     virus_predictions_checked, virus_banks_checked, cycles));
  endtask

  // apb
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits, output bit abandoned);
    @(posedge apb_clk);
    #0.5;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_penable = 1'b0;
    @(posedge apb_clk);
    #0.5;
    apb_penable = 1'b1;
    waits = 0;
    abandoned = 1'b0;
    rdata = '0;
    error = 1'b0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 4000) begin
        fail($sformatf("apb access to %h never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    int waits;
    bit abandoned;
    apb_access(1'b0, address, '0, rdata, error, waits, abandoned);
    if ((address == ADDR_ID || address == ADDR_CTRL || address == ADDR_STATUS) && waits != 0)
      fail($sformatf("read of %h took %0d wait states", address, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    int waits;
    bit abandoned;
    apb_access(1'b1, address, wdata, rdata, error, waits, abandoned);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    bit error;
    apb_read(address, rdata, error);
    if (error || rdata !== value) fail($sformatf("%s: read %h expected %h seen %h pslverr %0d", what, address, value, rdata, error));
  endtask

  // a ctrl read may be refused while the core side is in reset or initializing
  task automatic expect_ctrl(input logic [31:0] value, input string what);
    logic [31:0] rdata;
    bit error;
    apb_read(ADDR_CTRL, rdata, error);
    if (error ? rdata !== '0 : rdata !== value) fail($sformatf("%s: ctrl expected %h seen %h pslverr %0d", what, value, rdata, error));
  endtask

  task automatic read_counter(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_read(address, value, error);
    if (error) fail($sformatf("read of counter %h gave pslverr", address));
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    bit error;
    for (int i = 0; i < 400; i++) begin
      apb_read(ADDR_STATUS, status, error);
      if (!error && status[1:0] == 2'b01) return;
    end
    fail($sformatf("core side not ready, status %h", status));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    bit error;
    apb_write(ADDR_CTRL, value, error);
    if (error) fail($sformatf("ctrl write %h gave pslverr", value));
    wait_ready();
  endtask

  // resets
  task automatic core_reset(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
  endtask

  task automatic bring_up(input logic [31:0] ctrl);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #30.0;
    fork
      core_reset(0.0);
      apb_reset(0.0);
    join
    repeat (4) @(posedge apb_clk);
    wait_ready();
    expect_read(ADDR_ID, ID_VALUE, "id after reset");
    expect_read(ADDR_CTRL, CTRL_RESET, "ctrl after reset");
    if (ctrl != CTRL_RESET) write_ctrl(ctrl);
    idle(4);
  endtask

  // workload
  function automatic logic [19:0] lookup_pc(input int variant, input int lane);
    return {variant ? 15'h5a3c : 15'h25c3, 5'(lane)};
  endfunction

  function automatic logic [19:0] train_pc(input int set, input int variant, input int lane);
    logic [4:0] low;
    low = set == 0 ? 5'h14 : set == 1 ? 5'h08 : 5'h1c;
    return {variant ? 15'h6b2d : 15'h14d2, low + 5'(lane)};
  endfunction

  int workload_distance [2][4] = '{'{1, 9, 100, 180}, '{3, 2, 60, 175}};
  int workload_rank [4] = '{1, 2, 4, 5};

  function automatic bit rank_kind(input int rank);
    return rank == 0 || rank == 3;
  endfunction

  function automatic bit workload_kind(input int variant, input int lane);
    return rank_kind(((workload_rank[lane] - workload_distance[variant][lane]) % 6 + 6) % 6);
  endfunction

  task automatic workload_group(input int cycle, input bit checked);
    int variant;
    logic [8:0] flip;
    variant = cycle & 1;
    flip = variant ? 9'h1ff : 9'h000;
    put_slot(0, 1'b0, 1'b1, variant ? 20'hfffff : 20'h00000, 9'h0aa ^ flip);
    put_slot(1, 1'b1, 1'b0, lookup_pc(variant, 0), 9'h0d3 ^ flip);
    put_slot(2, 1'b1, 1'b0, lookup_pc(variant, 1), 9'h12c ^ flip);
    put_slot(3, 1'b0, 1'b0, variant ? 20'h55555 : 20'haaaaa, 9'h055 ^ flip);
    put_slot(4, 1'b0, 1'b1, variant ? 20'h0f0f0 : 20'hf0f0f, 9'h1e1 ^ flip);
    put_slot(5, 1'b1, 1'b0, lookup_pc(variant, 2), 9'h01e ^ flip);
    put_slot(6, 1'b1, 1'b0, lookup_pc(variant, 3), 9'h0f0 ^ flip);
    put_slot(7, 1'b0, 1'b0, variant ? 20'h33333 : 20'hccccc, 9'h10f ^ flip);
    if (checked) stage_must = 4'hf;
  endtask

  task automatic workload_training(input int cycle);
    int set;
    int variant;
    int count;
    set = cycle % 3;
    variant = cycle & 1;
    count = cycle / 6;
    for (int lane = 0; lane < 4; lane++)
      put_train(lane, train_pc(set, variant, lane), (count >> 1) & 1 ? 8'haa : 8'h55, (count >> 1) & 1);
  endtask

  task automatic workload_verify(input int cycle);
    logic [63:0] data;
    data = cycle & 1 ? 64'haaaa_aaaa_aaaa_aaaa : 64'h5555_5555_5555_5555;
    for (int lane = 0; lane < 4; lane++) put_verify(lane, next_rob - 9'(40 + 8 * lane) ^ 9'(cycle & 1), data, data);
  endtask

  task automatic run_workload();
    int groups;
    int warmup;
    logic [31:0] value;
    groups = 3000;
    warmup = 200;
    bring_up(32'h23);
    soundness_enable = 1'b1;
    for (int round = 0; round < 4; round++)
      for (int variant = 0; variant < 2; variant++) begin
        for (int lane = 0; lane < 4; lane++)
          put_train(lane, lookup_pc(variant, lane), workload_distance[variant][lane], workload_kind(variant, lane));
        step();
        idle(4);
      end
    idle(20);
    measure_from = edge_count + 1 + warmup;
    measure_to = measure_from + groups - warmup;
    for (int cycle = 0; cycle < groups; cycle++) begin
      workload_group(cycle, cycle >= warmup);
      workload_training(cycle);
      workload_verify(cycle);
      step();
    end
    idle(12);
    $display("FIGURE uops_per_cycle %0.3f", real'(count_uops) / real'(measure_to - measure_from));
    $display("FIGURE predictions_per_cycle %0.3f", real'(count_predictions) / real'(measure_to - measure_from));
    $display("FIGURE cycles %0d", measure_to - measure_from);
    report_virus();
    if (count_uops != 8 * (measure_to - measure_from)) fail("fewer than 8 uops a cycle");
    if (count_predictions != 4 * (measure_to - measure_from)) fail("fewer than 4 predictions a cycle");
    read_counter(ADDR_CONFLICTS, value);
    if (value != 0) fail($sformatf("%0d bank conflicts in the workload", value));
    read_counter(ADDR_PARITY, value);
    if (value != 0) fail($sformatf("%0d parity errors in the workload", value));
    read_counter(ADDR_TRAIN_DROPS, value);
    $display("training records dropped: %0d", value);
  endtask

  // one-group loop from a cold start
  int loop_distance [4] = '{1, 3, 1, 6};

  task automatic loop_group(input int iteration, input bit with_training);
    logic [19:0] pc [4];
    for (int lane = 0; lane < 4; lane++) pc[lane] = {15'h3a71, 5'(lane)};
    put_slot(0, 1'b0, 1'b1, 20'h11110, 9'(iteration * 6));
    put_slot(1, 1'b1, 1'b0, pc[0], 9'(iteration * 6 + 1));
    put_slot(2, 1'b1, 1'b0, pc[1], 9'(iteration * 6 + 2));
    put_slot(3, 1'b0, 1'b1, 20'h11118, 9'(iteration * 6 + 3));
    put_slot(4, 1'b1, 1'b0, pc[2], 9'(iteration * 6 + 4));
    put_slot(5, 1'b1, 1'b0, pc[3], 9'(iteration * 6 + 5));
    put_slot(6, 1'b0, 1'b0, 20'h22220, 9'h1ff);
    put_slot(7, 1'b0, 1'b0, 20'h22228, 9'h1fe);
    if (with_training)
      for (int lane = 0; lane < 4; lane++)
        put_train(lane, pc[lane], loop_distance[lane], rank_kind(((workload_rank[lane] - loop_distance[lane]) % 6 + 6) % 6));
  endtask

  task automatic run_coldstart();
    int full_run;
    int reached;
    int start;
    int presented;
    logic [31:0] value;
    bring_up(32'h23);
    soundness_enable = 1'b1;
    full_run = 0;
    reached = -1;
    start = edge_count;
    for (int iteration = 0; iteration < 4000 && full_run < 64; iteration++) begin
      loop_group(iteration, 1'b1);
      step();
      if (predictions_in_cycle == 4) full_run++;
      else full_run = 0;
      if (full_run == 1) reached = edge_count - start;
    end
    if (full_run < 64) fail("the loop never reaches four predictions a cycle");
    else $display("four predictions a cycle from cycle %0d of the loop", reached);
    read_counter(ADDR_COUNTER_DROPS, value);
    $display("counter increments lost at saturation: %0d", value);
    idle(80);

    loop_group(5000, 1'b0);
    stage_must = 4'hf;
    step();
    presented = edge_count + 1;
    last_prediction_cycle = -1;
    idle(12);
    if (last_prediction_cycle < 0) fail("the single group is not predicted");
    else begin
      $display("FIGURE latency_cycles %0d", last_prediction_cycle - presented);
      if (last_prediction_cycle - presented != 6) fail($sformatf("latency %0d cycles", last_prediction_cycle - presented));
    end
  endtask

  // random traffic against the model's vectors
  logic [519:0] random_stimulus [RANDOM_MAX];
  logic [107:0] random_expected [RANDOM_MAX];
  logic [19:0] random_pc [64];
  logic [31:0] random_summary [10];
  logic [287:0] random_checkpoints [64];

  task automatic run_random(input string set);
    int cycles;
    int bad;
    int checkpoint;
    logic [519:0] word;
    logic [105:0] seen;
    logic [105:0] wanted;
    logic [31:0] value;
    string names [8] = '{"LOOKUPS", "PREDICTIONS", "CONFLICTS", "PARITY", "MISMATCHES", "FLUSHES", "TRAIN_DROPS", "COUNTER_DROPS"};
    $readmemh({"tests/cases/", set, "_pc.hex"}, random_pc);
    $readmemh({"tests/cases/", set, "_stimulus.hex"}, random_stimulus);
    $readmemh({"tests/cases/", set, "_expected.hex"}, random_expected);
    $readmemh({"tests/cases/", set, "_summary.hex"}, random_summary);
    $readmemh({"tests/cases/", set, "_checkpoints.hex"}, random_checkpoints);
    cycles = int'(random_summary[0]);
    if (cycles <= 0 || cycles > RANDOM_MAX || $isunknown(random_expected[cycles - 1])) begin
      fail("random vectors missing");
      return;
    end
    bring_up(random_summary[1]);
    soundness_enable = 1'b0;
    applied_steps++;
    bad = 0;
    checkpoint = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      word = random_stimulus[cycle];
      @(negedge core_clk);
      seen = {pd_valid, pd_slot, pd_kind, pd_preg, pd_rob, mm_mismatch, mm_flush, mm_flush_rob};
      wanted = random_expected[cycle][105:0];
      if (seen !== wanted) begin
        bad++;
        if (bad <= 20) fail($sformatf("random vector %0d: expected %h seen %h", cycle, wanted, seen));
      end

      // the model is quiet at a checkpoint, so idle cycles spent reading the counters change nothing
      if (checkpoint < 64 && !$isunknown(random_checkpoints[checkpoint]) && cycle == int'(random_checkpoints[checkpoint][287:256])) begin
        rn_valid = '0;
        tr_valid = '0;
        vf_valid = '0;
        for (int i = 0; i < 8; i++) begin
          read_counter(ADDR_LOOKUPS + 12'(4 * i), value);
          if (value != random_checkpoints[checkpoint][224 - 32 * i +: 32])
            fail($sformatf("%s at vector %0d: expected %0d seen %0d", names[i], cycle, random_checkpoints[checkpoint][224 - 32 * i +: 32], value));
        end
        checkpoint++;
        @(negedge core_clk);
      end
      rn_valid = word[7:0];
      rn_load = word[15:8];
      rn_store = word[23:16];
      begin
        int position;
        position = 0;
        for (int i = 0; i < 8; i++) begin
          rn_pc[i*20 +: 20] = random_pc[word[24 + 6*i +: 6]];
          rn_preg[i*9 +: 9] = word[72 + 9*i +: 9];
          rn_rob[i*9 +: 9] = word[144 +: 9] + 9'(position);
          if (word[i]) position++;
        end
      end
      vf_valid = word[153 +: 4];
      vf_rob = word[157 +: 36];
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] base;
        logic [31:0] diff;
        base = word[193 + 32*lane +: 32];
        diff = word[321 + 32*lane +: 32];
        vf_load_data[lane*64 +: 64] = {base ^ 32'ha5a5a5a5, base};
        vf_prod_data[lane*64 +: 64] = {base ^ 32'ha5a5a5a5, base} ^ (word[449 + lane] ? {diff, 32'h0} : {32'h0, diff});
        tr_pc[lane*20 +: 20] = random_pc[word[457 + 6*lane +: 6]];
      end
      tr_valid = word[453 +: 4];
      tr_dist = word[481 +: 32];
      tr_kind = word[513 +: 4];
    end
    clear_stage();
    step();
    idle(20);
    $display("%s traffic: %0d cycles, %0d differ", set, cycles, bad);
    for (int i = 0; i < 8; i++) begin
      read_counter(ADDR_LOOKUPS + 12'(4 * i), value);
      if (value != random_summary[2 + i]) fail($sformatf("%s expected %0d seen %0d", names[i], random_summary[2 + i], value));
    end
  endtask

  // plan review faults
  task automatic lookup_one(input logic [19:0] pc, input int rank, input bit must);
    for (int i = 0; i < rank; i++) put_slot(i, 1'b0, 1'b1, 20'h0beef, 9'(100 + i + 16 * (edge_count % 8)));
    put_slot(rank, 1'b1, 1'b0, pc, 9'h1a5);
    if (must) stage_must = 4'h1;
    else stage_must_not = 4'h1;
    step();
  endtask

  task automatic stores(input int count, input int preg_base);
    while (count > 0) begin
      for (int i = 0; i < 6 && count > 0; i++) begin
        put_slot(i, 1'b0, 1'b1, 20'h0cafe, 9'(preg_base + count));
        count--;
      end
      step();
    end
  endtask

  task automatic run_faults();
    logic [19:0] pc;
    bring_up(32'h23);
    soundness_enable = 1'b1;

    // distance 0 never predicts
    pc = 20'h70100;
    train(pc, 0, 1'b0, 4);
    stores(6, 10);
    lookup_one(pc, 2, 1'b0);
    pc = 20'h70110;
    train(pc, 1, 1'b1, 4);
    lookup_one(pc, 1, 1'b1);
    train(pc, 0, 1'b1, 1);
    lookup_one(pc, 1, 1'b0);
    train(pc, 0, 1'b1, 3);
    lookup_one(pc, 1, 1'b0);
    idle(10);

    // a group of eight memory ops, then a trained load
    pc = 20'h70121;
    train(pc, 1, 1'b1, 3);
    train(20'h70132, 2, 1'b1, 3);
    for (int i = 0; i < 8; i++) put_slot(i, 1'b0, 1'b1, 20'h0d00d, 9'(200 + i));
    step();
    put_slot(0, 1'b1, 1'b0, pc, 9'h0aa);
    put_slot(1, 1'b1, 1'b0, 20'h70132, 9'h0ab);
    stage_must = 4'h3;
    step();
    idle(10);

    // a fifth load among the recorded ops is not looked up
    for (int i = 0; i < 6; i++) put_slot(i, 1'b1, 1'b0, 20'h70121, 9'(300 + i));
    step();
    idle(10);

    // alternating pairs under full lookup load never reach the threshold
    pc = 20'h52a40;
    for (int record = 0; record < 40; record++) begin
      for (int cycle = 0; cycle < 24; cycle++) begin
        put_slot(0, 1'b0, 1'b1, 20'h0f00d, 9'(cycle));
        put_slot(1, 1'b1, 1'b0, pc, 9'(cycle + 1));
        put_slot(2, 1'b1, 1'b0, pc + 20'd1, 9'(cycle + 2));
        put_slot(3, 1'b1, 1'b0, pc + 20'd2, 9'(cycle + 3));
        put_slot(4, 1'b1, 1'b0, pc + 20'd3, 9'(cycle + 4));
        stage_must_not = 4'h1;
        if (cycle == 0) put_train(0, pc, (record >> 1) & 1 ? 1 : 2, (record >> 1) & 1 ? 1'b1 : 1'b0);
        step();
      end
    end
    // the same load trained with one distance is then predicted
    for (int record = 0; record < 4; record++) begin
      for (int cycle = 0; cycle < 24; cycle++) begin
        put_slot(0, 1'b0, 1'b1, 20'h0f00d, 9'(cycle));
        put_slot(1, 1'b1, 1'b0, pc, 9'(cycle + 1));
        put_slot(2, 1'b1, 1'b0, pc + 20'd1, 9'(cycle + 2));
        put_slot(3, 1'b1, 1'b0, pc + 20'd2, 9'(cycle + 3));
        put_slot(4, 1'b1, 1'b0, pc + 20'd3, 9'(cycle + 4));
        if (cycle == 0) put_train(0, pc, 1, 1'b1);
        step();
      end
    end
    for (int cycle = 0; cycle < 4; cycle++) begin
      put_slot(0, 1'b0, 1'b1, 20'h0f00d, 9'(cycle));
      put_slot(1, 1'b1, 1'b0, pc, 9'(cycle + 1));
      stage_must = 4'h1;
      step();
    end
    idle(10);

    // after a core reset a lookup that reaches a pre-reset slot is not predicted
    stores(200, 0);
    idle(10);
    core_reset(30.0);
    idle(4);
    wait_ready();
    pc = 20'h7a0c0;
    train(pc, 10, 1'b1, 3);
    lookup_one(pc, 0, 1'b0);
    stores(10, 400);
    lookup_one(pc, 0, 1'b1);
    idle(10);

    // the second record waits for a lookup of another row in its distance bank
    pc = 20'h71345;
    train(pc, 1, 1'b1, 3);
    lookup_one(pc, 1, 1'b1);
    for (int cycle = 0; cycle < 6; cycle++) begin
      put_slot(0, 1'b1, 1'b0, 20'h2c815, 9'(cycle + 40));
      if (cycle == 0) begin
        put_train(0, 20'h71329, 2, 1'b0);
        put_train(1, pc, 1, 1'b1);
      end
      step();
    end
    idle(12);
    lookup_one(pc, 1, 1'b1);
    idle(10);

    // four records issue together, the fourth alone in its confidence bank
    // A lookup of another row of that bank leaves a word with the counter at 0 on the
    // macro's read port, so a read that is not made shows as a lost count.
    pc = 20'h7341d;
    train(pc, 1, 1'b1, 3);
    lookup_one(pc, 1, 1'b1);
    lookup_one(20'h2e61d, 0, 1'b0);
    idle(4);
    put_train(0, 20'h73402, 2, 1'b0);
    put_train(1, 20'h7340b, 2, 1'b0);
    put_train(2, 20'h73414, 2, 1'b0);
    put_train(3, pc, 1, 1'b1);
    step();
    idle(12);
    lookup_one(pc, 1, 1'b1);
    idle(10);
  endtask

  // flush retry and the verify lanes
  task automatic expect_flush(input logic [3:0] mismatch, input bit flush, input logic [8:0] rob, input string what);
    step();
    step();
    @(negedge core_clk);
    if (mm_mismatch !== mismatch) fail($sformatf("%s: mm_mismatch expected %b seen %b", what, mismatch, mm_mismatch));
    @(negedge core_clk);
    if (mm_flush !== flush || mm_flush_rob !== (flush ? rob : 9'h0))
      fail($sformatf("%s: flush expected %b %h seen %b %h", what, flush, rob, mm_flush, mm_flush_rob));
  endtask

  task automatic load_at(input logic [8:0] rob, input logic [19:0] pc, input bit must);
    next_rob = rob - 9'd1;
    put_slot(0, 1'b0, 1'b1, 20'h01234, 9'h0c3);
    put_slot(1, 1'b1, 1'b0, pc, 9'h0c4);
    if (must) stage_must = 4'h1;
    else stage_must_not = 4'h1;
    step();
  endtask

  task automatic mismatch_on(input logic [8:0] rob);
    put_verify(0, rob, 64'h1, 64'h3);
    step();
  endtask

  task automatic run_flush();
    logic [19:0] pc;
    bring_up(32'h23);
    soundness_enable = 1'b1;

    // verify lanes
    put_verify(0, 9'h010, 64'hdead, 64'hdead);
    put_verify(1, 9'h012, 64'h0, 64'h0);
    expect_flush(4'b0000, 1'b0, 9'h0, "no mismatch");
    put_verify(0, 9'h020, 64'h8000_0000_0000_0000, 64'h0);
    put_verify(1, 9'h011, 64'h5, 64'h4);
    put_verify(3, 9'h015, 64'h1, 64'h1);
    expect_flush(4'b0011, 1'b1, 9'h011, "older of two");
    put_verify(0, 9'h105, 64'h1, 64'h2);
    put_verify(2, 9'h0f0, 64'h1, 64'h2);
    expect_flush(4'b0101, 1'b1, 9'h0f0, "wrap bit");
    put_verify(1, 9'h033, 64'h1, 64'h2);
    put_verify(2, 9'h033, 64'h1, 64'h2);
    put_verify(3, 9'h0f0, 64'h1, 64'h1);
    expect_flush(4'b0110, 1'b1, 9'h033, "equal indices");
    idle(8);
    load_at(9'h0f1, 20'h00000, 1'b0);
    load_at(9'h033, 20'h00000, 1'b0);
    load_at(9'h011, 20'h00000, 1'b0);
    idle(8);

    // a mispredicted load renamed again with the flushed index
    pc = 20'h61230;
    train(pc, 1, 1'b1, 3);
    load_at(9'h081, pc, 1'b1);
    idle(4);
    mismatch_on(9'h081);
    idle(8);
    load_at(9'h081, pc, 1'b0);
    load_at(9'h089, pc, 1'b1);
    load_at(9'h081, pc, 1'b1);
    idle(4);

    // the older of two held indices is kept
    mismatch_on(9'h090);
    mismatch_on(9'h098);
    idle(8);
    load_at(9'h098, pc, 1'b1);
    load_at(9'h090, pc, 1'b0);
    load_at(9'h090, pc, 1'b1);
    mismatch_on(9'h0b8);
    mismatch_on(9'h0a0);
    idle(8);
    load_at(9'h0b8, pc, 1'b1);
    load_at(9'h0a0, pc, 1'b0);
    mismatch_on(9'h1f8);
    mismatch_on(9'h004);
    idle(8);
    load_at(9'h1f8, pc, 1'b0);
    load_at(9'h004, pc, 1'b1);
    idle(4);

    // a producer whose index is handed out again
    pc = 20'h61341;
    train(pc, 1, 1'b1, 3);
    next_rob = 9'h140;
    put_slot(0, 1'b0, 1'b1, 20'h01234, 9'h011);
    step();
    put_slot(0, 1'b1, 1'b0, pc, 9'h012);
    stage_must = 4'h1;
    step();
    next_rob = 9'h150;
    put_slot(0, 1'b0, 1'b1, 20'h01234, 9'h013);
    step();
    next_rob = 9'h050;
    put_slot(3, 1'b0, 1'b0, 20'h01234, 9'h014);
    step();
    next_rob = 9'h160;
    put_slot(0, 1'b1, 1'b0, pc, 9'h015);
    stage_must_not = 4'h1;
    step();
    next_rob = 9'h170;
    put_slot(0, 1'b0, 1'b1, 20'h01234, 9'h016);
    step();
    put_slot(0, 1'b1, 1'b0, pc, 9'h017);
    stage_must_not = 4'h1;
    step();
    next_rob = 9'h070;
    put_slot(0, 1'b0, 1'b0, 20'h01234, 9'h018);
    step();
    idle(4);

    // a producer younger than the load
    next_rob = 9'h1c8;
    put_slot(0, 1'b0, 1'b1, 20'h01234, 9'h021);
    step();
    next_rob = 9'h1c0;
    put_slot(0, 1'b1, 1'b0, pc, 9'h022);
    stage_must_not = 4'h1;
    step();
    next_rob = 9'h1d8;
    put_slot(0, 1'b0, 1'b1, 20'h01234, 9'h023);
    step();
    put_slot(0, 1'b1, 1'b0, pc, 9'h024);
    stage_must = 4'h1;
    step();
    idle(10);
  endtask

  // resets
  bit traffic_on;
  logic [19:0] traffic_pc;

  task automatic traffic();
    int cycle;
    cycle = 0;
    while (traffic_on) begin
      if (core_rst_n) begin
        put_slot(0, 1'b0, 1'b1, 20'h0aaaa, 9'(cycle));
        put_slot(1, 1'b1, 1'b0, traffic_pc, 9'(cycle + 1));
        put_slot(2, 1'b0, 1'b0, 20'h05555, 9'(cycle + 2));
        put_verify(0, next_rob - 9'd20, 64'(cycle), 64'(cycle));
      end
      step();
      cycle++;
    end
  endtask

  task automatic check_predicted(input logic [19:0] pc, input bit must, input int times);
    for (int i = 0; i < times; i++) begin
      put_slot(0, 1'b0, 1'b1, 20'h0aaaa, 9'(i));
      put_slot(1, 1'b1, 1'b0, pc, 9'(i + 1));
      if (must) stage_must = 4'h1;
      else stage_must_not = 4'h1;
      step();
    end
    idle(8);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit error;
    bring_up(32'h23);
    soundness_enable = 1'b1;
    traffic_pc = 20'h4d2e0;
    train(traffic_pc, 1, 1'b1, 3);
    write_ctrl(32'h13);
    expect_read(ADDR_CTRL, 32'h13, "ctrl written");

    // core reset alone in mid-traffic, minimum length
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        #200.3;
        core_reset(30.0);
        // an access in the first cycle after the reset ends
        for (int i = 0; i < 6; i++) put_slot(i, 1'b0, 1'b1, 20'h0bbbb, 9'(i + 32));
        traffic_on = 1'b0;
        apb_read(ADDR_LOOKUPS, value, error);
        if (!error || value !== '0) fail($sformatf("counter read while initializing: pslverr %0d data %h", error, value));
      end
    join
    idle(20);
    put_slot(0, 1'b0, 1'b1, 20'h0cccc, 9'h0c1);
    put_slot(1, 1'b0, 1'b1, 20'h0cccc, 9'h0c2);
    step();
    wait_ready();
    expect_read(ADDR_CTRL, 32'h13, "ctrl after core reset");
    expect_read(ADDR_LOOKUPS, 32'h0, "lookups after core reset");
    expect_read(ADDR_PREDICTIONS, 32'h0, "predictions after core reset");
    // threshold 1 shows the core runs with the written word
    train(20'h4d2f1, 4, 1'b1, 2);
    train(20'h4d302, 1, 1'b1, 2);
    put_slot(0, 1'b1, 1'b0, 20'h4d302, 9'h0d1);
    put_slot(1, 1'b1, 1'b0, 20'h4d2f1, 9'h0d2);
    stage_must = 4'h1;
    stage_must_not = 4'h2;
    step();
    idle(8);
    check_predicted(traffic_pc, 1'b0, 2);
    train(traffic_pc, 1, 1'b1, 2);
    check_predicted(traffic_pc, 1'b1, 2);

    // a control write and a counter read during a core reset
    core_rst_n = 1'b0;
    #35.0;
    apb_write(ADDR_CTRL, 32'h02, error);
    if (!error) fail("ctrl write during core reset completed without pslverr");
    apb_read(ADDR_PREDICTIONS, value, error);
    if (!error || value !== '0) fail($sformatf("counter read during core reset: pslverr %0d data %h", error, value));
    expect_ctrl(32'h13, "ctrl after a refused write");
    core_rst_n = 1'b1;
    idle(8);
    wait_ready();
    expect_read(ADDR_CTRL, 32'h13, "ctrl after a long core reset");
    train(traffic_pc, 1, 1'b1, 2);
    check_predicted(traffic_pc, 1'b1, 2);

    // the core copy comes out of reset with prediction disabled, before the resend arrives
    write_ctrl(32'h12);
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        repeat (4) @(posedge core_clk);
        core_reset(30.0);
        #60.0;
        wait_ready();
        repeat (16) @(posedge core_clk);
        traffic_on = 1'b0;
      end
    join
    idle(8);
    expect_read(ADDR_LOOKUPS, 32'h0, "lookups across a core reset with prediction disabled");
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic [31:0] earlier;
    bit error;
    int waits;
    bit abandoned;
    bring_up(32'h13);
    soundness_enable = 1'b1;
    traffic_pc = 20'h4d2e0;
    train(traffic_pc, 1, 1'b1, 2);
    check_predicted(traffic_pc, 1'b1, 4);
    read_counter(ADDR_PREDICTIONS, earlier);

    // apb reset alone in mid-traffic, with an access under way
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        fork
          apb_access(1'b0, ADDR_LOOKUPS, '0, value, error, waits, abandoned);
          begin
            @(posedge apb_clk);
            #1.7;
            apb_reset(30.0);
          end
        join
        // an access in the first cycle after the reset ends
        apb_access(1'b0, ADDR_ID, '0, value, error, waits, abandoned);
        if (error || value !== ID_VALUE || abandoned) fail($sformatf("first id read after apb reset: %h pslverr %0d", value, error));
        if (waits > 3) fail($sformatf("first id read after apb reset took %0d wait states", waits));
        expect_read(ADDR_CTRL, CTRL_RESET, "ctrl after apb reset");
        wait_ready();
        idle(10);
        traffic_on = 1'b0;
      end
    join
    idle(8);
    read_counter(ADDR_PREDICTIONS, value);
    if (value < earlier + 4) fail($sformatf("predictions counter %0d, was %0d before the apb reset", value, earlier));
    read_counter(ADDR_LOOKUPS, earlier);
    check_predicted(traffic_pc, 1'b0, 4);
    expect_read(ADDR_LOOKUPS, earlier, "lookups with prediction disabled");
    write_ctrl(32'h13);
    check_predicted(traffic_pc, 1'b1, 4);

    // both resets together at the minimum length
    fork
      core_reset(30.0);
      apb_reset(30.0);
    join
    apb_access(1'b0, ADDR_ID, '0, value, error, waits, abandoned);
    if (error || value !== ID_VALUE || waits > 3) fail($sformatf("first id read after both resets: %h pslverr %0d waits %0d", value, error, waits));
    wait_ready();
    expect_read(ADDR_CTRL, CTRL_RESET, "ctrl after both resets");
    expect_read(ADDR_PREDICTIONS, 32'h0, "predictions after both resets");
    write_ctrl(32'h13);
    train(traffic_pc, 1, 1'b1, 2);
    check_predicted(traffic_pc, 1'b1, 2);
  endtask

  // resets in each cycle of a clock crossing
  task automatic behaviour_matches(input logic [31:0] ctrl, input string what);
    logic [31:0] value;
    put_slot(0, 1'b1, 1'b0, 20'h13570, 9'h001);
    step();
    idle(10);
    read_counter(ADDR_LOOKUPS, value);
    if (value !== 32'(ctrl[0])) fail($sformatf("%s: ctrl %h but lookups %0d", what, ctrl, value));
  endtask

  task automatic run_reset_sweep();
    logic [31:0] ctrl;
    logic [31:0] wanted;
    logic [31:0] value;
    logic [31:0] seen;
    bit error;
    int waits;
    bit abandoned;
    int length;
    int start;
    int outcomes [2];
    bring_up(32'h13);
    ctrl = 32'h13;

    // length of a control write in core cycles
    start = edge_count;
    write_ctrl(32'h12);
    length = edge_count - start;
    ctrl = 32'h12;
    outcomes = '{0, 0};

    // core reset in each cycle of a control write
    for (int offset = 0; offset < length + 4; offset++) begin
      wanted = ctrl ^ 32'h1;
      fork
        begin
          apb_access(1'b1, ADDR_CTRL, wanted, value, error, waits, abandoned);
        end
        begin
          @(posedge apb_clk);
          #0.6;
          repeat (offset) @(posedge core_clk);
          #0.2;
          core_reset(30.0);
        end
      join
      outcomes[error]++;
      if (!error) ctrl = wanted;
      expect_ctrl(ctrl, $sformatf("ctrl after core reset at cycle %0d of a write", offset));
      wait_ready();
      expect_read(ADDR_CTRL, ctrl, $sformatf("ctrl after core reset at cycle %0d of a write, ready", offset));
      behaviour_matches(ctrl, $sformatf("core reset at cycle %0d of a write", offset));
    end
    $display("core reset across a control write: %0d completed, %0d refused", outcomes[0], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0) fail("the sweep did not cover both outcomes");

    // core reset in each cycle of a counter read
    outcomes = '{0, 0};
    for (int offset = 0; offset < length + 4; offset++) begin
      read_counter(ADDR_LOOKUPS, wanted);
      fork
        apb_access(1'b0, ADDR_LOOKUPS, '0, seen, error, waits, abandoned);
        begin
          @(posedge apb_clk);
          #0.6;
          repeat (offset) @(posedge core_clk);
          #0.2;
          core_reset(30.0);
        end
      join
      outcomes[error]++;
      if (error && seen !== '0) fail($sformatf("refused counter read at cycle %0d returned %h", offset, seen));
      if (!error && seen !== wanted) fail($sformatf("counter read at cycle %0d: expected %h seen %h", offset, wanted, seen));
      wait_ready();
      expect_read(ADDR_CTRL, ctrl, $sformatf("ctrl after core reset at cycle %0d of a read", offset));
      behaviour_matches(ctrl, $sformatf("core reset at cycle %0d of a read", offset));
    end
    $display("core reset across a counter read: %0d completed, %0d refused", outcomes[0], outcomes[1]);

    // apb reset in each cycle of a control write and of a counter read
    for (int offset = 0; offset < length / 11 + 3; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write_ctrl(32'h13);
        fork
          apb_access(kind == 0, kind == 0 ? ADDR_CTRL : ADDR_LOOKUPS, 32'h12, value, error, waits, abandoned);
          begin
            @(posedge apb_clk);
            repeat (offset) @(posedge apb_clk);
            #3.1;
            apb_reset(30.0);
          end
        join
        if (!abandoned && kind == 0 && error) fail($sformatf("write before an apb reset at cycle %0d refused", offset));
        @(posedge apb_clk);
        expect_read(ADDR_ID, ID_VALUE, "id after apb reset");
        expect_read(ADDR_CTRL, CTRL_RESET, $sformatf("ctrl after apb reset at cycle %0d", offset));
        wait_ready();
        read_counter(ADDR_LOOKUPS, wanted);
        put_slot(0, 1'b1, 1'b0, 20'h13570, 9'h001);
        step();
        idle(10);
        expect_read(ADDR_LOOKUPS, wanted, $sformatf("lookups after apb reset at cycle %0d", offset));
      end
    end
  endtask

  // memory built-in self-test
  task automatic run_mbist();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] seen;
    bit error;
    bit running_seen;
    realtime started;
    int elapsed;
    logic [19:0] pc;
    bring_up(32'h23);
    soundness_enable = 1'b1;
    pc = 20'h3c3c1;
    train(pc, 1, 1'b1, 3);
    check_predicted(pc, 1'b1, 2);
    expect_read(ADDR_MBIST, 32'h0, "mbist before a run");

    apb_write(ADDR_CTRL, 32'h123, error);
    started = $realtime;
    if (error) fail("ctrl write starting mbist refused");
    read_counter(ADDR_LOOKUPS, earlier);
    running_seen = 1'b0;
    value = '0;
    fork
      begin
        for (int i = 0; i < 2000 && !value[31]; i++) begin
          apb_read(ADDR_MBIST, value, error);
          if (error) fail("mbist status read refused");
          if (value[30]) running_seen = 1'b1;
        end
      end
      begin
        for (int i = 0; i < 200; i++) begin
          put_slot(0, 1'b0, 1'b1, 20'h0aaaa, 9'(i));
          put_slot(1, 1'b1, 1'b0, pc, 9'(i + 1));
          put_train(0, 20'h3c3d2, 1, 1'b1);
          stage_must_not = 4'h1;
          step();
        end
      end
    join
    if (!running_seen) fail("MBIST.running never seen");
    if (value[31] !== 1'b1 || value[30] !== 1'b0 || value[19:0] !== '0) fail($sformatf("mbist result %h", value));
    elapsed = int'(($realtime - started) / period_ns);
    $display("mbist done seen %0d cycles after the write, result %h", elapsed, value);
    if (elapsed < MBIST_CYCLES - 8 || elapsed > MBIST_CYCLES + 64) fail($sformatf("mbist done seen after %0d cycles", elapsed));
    read_counter(ADDR_LOOKUPS, value);
    if (value != earlier) fail($sformatf("lookups counted during mbist: %0d to %0d", earlier, value));
    read_counter(ADDR_LOOKUPS, seen);
    if (seen != value) fail($sformatf("two reads of LOOKUPS with no traffic between: %0d then %0d", value, seen));
    earlier = seen;
    read_counter(ADDR_TRAIN_DROPS, value);
    if (value != 0) fail($sformatf("training records counted during mbist: %0d", value));

    // tables are cleared, lookups and training resume
    check_predicted(pc, 1'b0, 2);
    read_counter(ADDR_LOOKUPS, value);
    if (value != earlier + 2) fail($sformatf("lookups after mbist: expected %0d seen %0d", earlier + 2, value));
    train(pc, 1, 1'b1, 3);
    check_predicted(pc, 1'b1, 2);
    check_predicted(20'h3c3d2, 1'b0, 2);
    expect_read(ADDR_MBIST, 32'h80000000, "mbist done held");
    write_ctrl(32'h23);
    apb_read(ADDR_MBIST, value, error);
    if (error || value[31:30] !== 2'b00) fail($sformatf("mbist done not cleared by mbist_run 0: %h", value));
  endtask

  // scan mode keeps the tables untouched
  task automatic run_scan();
    logic [19:0] pc;
    logic [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    bring_up(32'h23);
    soundness_enable = 1'b1;
    pc = 20'h2468a;
    train(pc, 1, 1'b1, 3);
    check_predicted(pc, 1'b1, 2);

    // lookups read the bypass registers here, so the outputs are not judged
    check_enable = 1'b0;
    @(negedge core_clk);
    scan_mode = 1'b1;
    for (int i = 0; i < 8; i++) begin
      put_slot(0, 1'b0, 1'b1, 20'h0aaaa, 9'(i));
      put_slot(1, 1'b1, 1'b0, pc, 9'(i + 1));
      put_train(0, pc, 3, 1'b0);
      put_train(1, pc + 20'h10, 2, 1'b1);
      step();
      idle(3);
    end
    idle(40);
    @(negedge core_clk);
    scan_mode = 1'b0;
    idle(8);
    check_enable = 1'b1;
    check_predicted(pc, 1'b1, 2);

    // the same record in functional mode does replace the entry
    train(pc, 3, 1'b0, 1);
    check_predicted(pc, 1'b0, 2);

    // apb reset in scan mode
    // The pin drives the apb registers with no synchronizer, so the first access after the
    // release needs no wait state, where functional mode inserts at least one.
    @(negedge core_clk);
    scan_mode = 1'b1;
    apb_reset(30.0);
    apb_access(1'b0, ADDR_ID, '0, value, error, waits, abandoned);
    if (error || abandoned || value !== ID_VALUE || waits != 0)
      fail($sformatf("first id read after an apb reset in scan mode: %h pslverr %0d waits %0d", value, error, waits));
    @(negedge core_clk);
    scan_mode = 1'b0;
  endtask

  task automatic finish_run();
    $display("run %s: %0d errors at %0.1f ns", test_name, errors, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #400000.0;
    fail("watchdog");
    finish_run();
  end

  // run selection
  initial begin
    errors = 0;
    edge_count = 0;
    history_count = 0;
    history_floor = 0;
    release_edges = 0;
    reset_edges = 0;
    check_enable = 1'b1;
    soundness_enable = 1'b0;
    measure_from = 0;
    measure_to = 0;
    count_uops = 0;
    count_predictions = 0;
    last_prediction_cycle = -1;
    traffic_on = 1'b0;
    applied_steps = 0;
    next_rob = '0;
    drive_must = '0;
    drive_must_not = '0;
    for (int i = 0; i < RING; i++) ring_cycle[i] = -1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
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
    clear_stage();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    case (test_name)
      "workload": run_workload();
      "coldstart": run_coldstart();
      "random": run_random("random");
      "random_mixed": run_random("random_mixed");
      "faults": run_faults();
      "flush": run_flush();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "reset_sweep": run_reset_sweep();
      "mbist": run_mbist();
      "scan": run_scan();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
