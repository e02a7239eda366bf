module fv_group_decode
  import fv_pkg::*;
(
  input  logic [7:0]   s1_valid,
  input  logic [7:0]   s1_load,
  input  logic [7:0]   s1_store,
  input  logic [159:0] s1_pc,
  input  logic [71:0]  s1_preg,
  input  logic [71:0]  s1_rob,
  input  logic [7:0]   slot_retry,

  // recorded ops by rank
  output logic [5:0]   op_valid,
  output logic [5:0]   op_kind,
  output logic [53:0]  op_preg,
  output logic [53:0]  op_rob,
  output logic [2:0]   op_count,

  // slot view for the bank arbiter
  output logic [7:0]   slot_lookup,
  output logic [31:0]  slot_dbank,
  output logic [15:0]  slot_cbank,

  // lookup lanes
  output logic [3:0]   lane_valid,
  output logic [31:0]  lane_select,
  output logic [11:0]  lane_slot,
  output logic [11:0]  lane_rank,
  output logic [35:0]  lane_rob,
  output logic [63:0]  lane_tag,
  output logic [15:0]  lane_dbank,
  output logic [7:0]   lane_cbank,
  output logic [11:0]  lane_cidx,
  output logic [3:0]   lane_retry,

  // window retirement
  output logic [8:0]   group_first_rob,
  output logic [3:0]   group_valid_count
);

  logic [7:0]  memory_op;
  logic [7:0]  store_op;
  logic [7:0]  load_op;
  logic [2:0]  ops_before [RENAME_SLOTS];
  logic [2:0]  loads_before [RENAME_SLOTS];
  logic [7:0]  recorded;
  logic [7:0]  op_select [RECORDED_OPS];
  logic [7:0]  first_valid;
  logic [19:0] pc [RENAME_SLOTS];

  // slot classes, a load that is also a store counts as a store
  assign memory_op = s1_valid & (s1_load | s1_store);
  assign store_op = s1_valid & s1_store;
  assign load_op = s1_valid & s1_load & ~s1_store;

  // counts of earlier slots, formed per slot in parallel
  always_comb begin
    for (int s = 0; s < RENAME_SLOTS; s++) begin
      ops_before[s] = '0;
      loads_before[s] = '0;
      for (int t = 0; t < s; t++) begin
        ops_before[s] = ops_before[s] + {2'b00, memory_op[t]};
        loads_before[s] = loads_before[s] + {2'b00, load_op[t]};
      end
    end
  end

  // only the first six memory ops are recorded
  always_comb begin
    for (int s = 0; s < RENAME_SLOTS; s++) begin
      recorded[s] = memory_op[s] & (ops_before[s] < 3'(RECORDED_OPS));
      slot_lookup[s] = load_op[s] & recorded[s] & (loads_before[s] < 3'(LANES));
    end
  end

  // slot table fields
  always_comb begin
    for (int s = 0; s < RENAME_SLOTS; s++) begin
      pc[s] = s1_pc[s*PC_BITS +: PC_BITS];
      slot_dbank[s*4 +: 4] = pc[s][3:0];
      slot_cbank[s*2 +: 2] = pc[s][4:3];
    end
  end

  // recorded ops by rank
  always_comb begin
    op_preg = '0;
    op_rob = '0;
    for (int k = 0; k < RECORDED_OPS; k++) begin
      for (int s = 0; s < RENAME_SLOTS; s++) begin
        op_select[k][s] = memory_op[s] & (ops_before[s] == 3'(k));
      end
      op_valid[k] = |op_select[k];
      op_kind[k] = |(op_select[k] & store_op);
      for (int s = 0; s < RENAME_SLOTS; s++) begin
        op_preg[k*PREG_BITS +: PREG_BITS] |= {PREG_BITS{op_select[k][s]}} & s1_preg[s*PREG_BITS +: PREG_BITS];
        op_rob[k*ROB_BITS +: ROB_BITS] |= {ROB_BITS{op_select[k][s]}} & s1_rob[s*ROB_BITS +: ROB_BITS];
      end
    end
  end

  // op_valid is a thermometer code, so its count is a priority encode
  always_comb begin
    op_count = 3'd0;
    for (int k = 0; k < RECORDED_OPS; k++) begin
      if (op_valid[k]) begin
        op_count = 3'(k + 1);
      end
    end
  end

  // first four recorded loads onto the lanes
  always_comb begin
    lane_slot = '0;
    lane_rank = '0;
    lane_rob = '0;
    lane_tag = '0;
    lane_dbank = '0;
    lane_cbank = '0;
    lane_cidx = '0;
    lane_retry = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < RENAME_SLOTS; s++) begin
        lane_select[l*RENAME_SLOTS + s] = load_op[s] & recorded[s] & (loads_before[s] == 3'(l));
      end
      lane_valid[l] = |lane_select[l*RENAME_SLOTS +: RENAME_SLOTS];
      for (int s = 0; s < RENAME_SLOTS; s++) begin
        if (lane_select[l*RENAME_SLOTS + s]) begin
          lane_slot[l*3 +: 3] |= 3'(s);
          lane_rank[l*3 +: 3] |= ops_before[s];
          lane_rob[l*ROB_BITS +: ROB_BITS] |= s1_rob[s*ROB_BITS +: ROB_BITS];
          lane_tag[l*TAG_BITS +: TAG_BITS] |= pc[s][19:4];
          lane_dbank[l*4 +: 4] |= pc[s][3:0];
          lane_cbank[l*2 +: 2] |= pc[s][4:3];
          lane_cidx[l*3 +: 3] |= pc[s][2:0];
          lane_retry[l] |= slot_retry[s];
        end
      end
    end
  end

  // first valid slot and count of valid slots
  always_comb begin
    group_first_rob = '0;
    group_valid_count = '0;
    for (int s = 0; s < RENAME_SLOTS; s++) begin
      first_valid[s] = s1_valid[s] & ~|(s1_valid & ((8'd1 << s) - 8'd1));
      group_first_rob |= {ROB_BITS{first_valid[s]}} & s1_rob[s*ROB_BITS +: ROB_BITS];
      group_valid_count = group_valid_count + {3'b000, s1_valid[s]};
    end
  end

endmodule
