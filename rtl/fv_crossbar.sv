module fv_crossbar
  import fv_pkg::*;
#(
  parameter  int DEPTH = WINDOW_DEPTH,
  localparam int ENTRY_BITS = 1 + PREG_BITS + ROB_BITS,
  localparam int RENAME_SLOT_BITS = $clog2(RENAME_SLOTS)
) (
  input  logic                                core_clk,
  input  logic                                core_reset_n,

  // S5
  input  logic [LANES-1:0]                    s5_valid,
  input  logic [LANES-1:0]                    s5_window,
  input  logic [LANES*SLOT_BITS-1:0]          s5_entry,
  input  logic [LANES*ENTRY_BITS-1:0]         s5_bypass,
  input  logic [LANES-1:0]                    s5_kind,
  input  logic [LANES*ROB_BITS-1:0]           s5_rob,
  input  logic [LANES*RENAME_SLOT_BITS-1:0]   s5_slot,

  // window entries
  input  logic [DEPTH-1:0]                    entry_valid,
  input  logic [DEPTH*ENTRY_BITS-1:0]         entry_data,

  // predictions
  output logic [LANES-1:0]                    pd_valid,
  output logic [LANES*RENAME_SLOT_BITS-1:0]   pd_slot,
  output logic [LANES-1:0]                    pd_kind,
  output logic [LANES*PREG_BITS-1:0]          pd_preg,
  output logic [LANES*ROB_BITS-1:0]           pd_rob
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = DEPTH / GROUP_SIZE;
  localparam int MEMBER_BITS = $clog2(GROUP_SIZE);
  localparam int GROUP_BITS = SLOT_BITS - MEMBER_BITS;
  localparam int PICK_BITS = ENTRY_BITS + 1;

  logic [PICK_BITS-1:0] stored [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_stored
    assign stored[e] = {entry_valid[e], entry_data[e*ENTRY_BITS +: ENTRY_BITS]};
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [MEMBER_BITS-1:0] member;
    logic [GROUP_SIZE-1:0]  member_hot;
    logic [PICK_BITS-1:0]   pick [GROUPS];

    // level 1, one entry of every group
    assign member = s5_entry[l*SLOT_BITS +: MEMBER_BITS];

    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_member_hot
      assign member_hot[i] = (member == MEMBER_BITS'(i));
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_comb begin
        pick[g] = '0;
        for (int i = 0; i < GROUP_SIZE; i++) begin
          pick[g] |= stored[g*GROUP_SIZE + i] & {PICK_BITS{member_hot[i]}};
        end
      end
    end

    // S6 registers
    logic                        s6_valid;
    logic                        s6_window;
    logic [GROUP_BITS-1:0]       s6_group;
    logic [PICK_BITS-1:0]        s6_pick [GROUPS];
    logic [ENTRY_BITS-1:0]       s6_bypass;
    logic                        s6_kind;
    logic [ROB_BITS-1:0]         s6_rob;
    logic [RENAME_SLOT_BITS-1:0] s6_slot;

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        s6_valid <= 1'b0;
      end else begin
        s6_valid <= s5_valid[l];
      end
    end

    always_ff @(posedge core_clk) begin
      s6_window <= s5_window[l];
      s6_group <= s5_entry[l*SLOT_BITS + MEMBER_BITS +: GROUP_BITS];
      s6_pick <= pick;
      s6_bypass <= s5_bypass[l*ENTRY_BITS +: ENTRY_BITS];
      s6_kind <= s5_kind[l];
      s6_rob <= s5_rob[l*ROB_BITS +: ROB_BITS];
      s6_slot <= s5_slot[l*RENAME_SLOT_BITS +: RENAME_SLOT_BITS];
    end

    // level 2 or the in-group producer
    logic [PICK_BITS-1:0]  selected;
    logic [PICK_BITS-1:0]  candidate;
    logic [ENTRY_BITS-1:0] producer;
    logic                  present;
    logic [ROB_BITS-1:0]   age;
    logic                  older;
    logic                  hit;

    always_comb begin
      selected = '0;
      for (int g = 0; g < GROUPS; g++) begin
        selected |= s6_pick[g] & {PICK_BITS{s6_group == GROUP_BITS'(g)}};
      end
    end

    assign candidate = s6_window ? selected : {1'b1, s6_bypass};
    assign present = candidate[ENTRY_BITS];
    assign producer = candidate[ENTRY_BITS-1:0];

    // final checks
    assign age = s6_rob - producer[ROB_BITS-1:0];
    assign older = !age[ROB_BITS-1] & (age[ROB_BITS-2:0] != '0);
    assign hit = s6_valid & present & older & (producer[ENTRY_BITS-1] == s6_kind);

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        pd_valid[l] <= 1'b0;
        pd_slot[l*RENAME_SLOT_BITS +: RENAME_SLOT_BITS] <= '0;
        pd_kind[l] <= 1'b0;
        pd_preg[l*PREG_BITS +: PREG_BITS] <= '0;
        pd_rob[l*ROB_BITS +: ROB_BITS] <= '0;
      end else begin
        pd_valid[l] <= hit;
        pd_slot[l*RENAME_SLOT_BITS +: RENAME_SLOT_BITS] <= s6_slot & {RENAME_SLOT_BITS{hit}};
        pd_kind[l] <= producer[ENTRY_BITS-1] & hit;
        pd_preg[l*PREG_BITS +: PREG_BITS] <= producer[ROB_BITS +: PREG_BITS] & {PREG_BITS{hit}};
        pd_rob[l*ROB_BITS +: ROB_BITS] <= producer[ROB_BITS-1:0] & {ROB_BITS{hit}};
      end
    end
  end

endmodule
