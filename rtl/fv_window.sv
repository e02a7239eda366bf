module fv_window
  import fv_pkg::*;
#(
  parameter  int DEPTH = WINDOW_DEPTH,
  localparam int ENTRY_BITS = 1 + PREG_BITS + ROB_BITS
) (
  input  logic                                    core_clk,
  input  logic                                    core_reset_n,
  input  logic                                    scan_en,

  // group in S2
  input  logic [SLOT_BITS-1:0]                    base,
  input  logic [RECORDED_OPS-1:0]                 op_valid,
  input  logic [RECORDED_OPS-1:0]                 op_kind,
  input  logic [RECORDED_OPS*PREG_BITS-1:0]       op_preg,
  input  logic [RECORDED_OPS*ROB_BITS-1:0]        op_rob,
  input  logic [ROB_BITS-2:0]                     group_first_rob,
  input  logic [3:0]                              group_valid_count,

  // group in S3
  output logic [SLOT_BITS-1:0]                    s3_base,
  output logic [(RECORDED_OPS-1)*ENTRY_BITS-1:0]  s3_producer,

  // entries
  output logic [DEPTH-1:0]                        entry_valid,
  output logic [DEPTH*ENTRY_BITS-1:0]             entry_data
);

  localparam int INDEX_BITS = ROB_BITS - 1;

  logic [RECORDED_OPS-1:0]  s3_valid;
  logic [ENTRY_BITS-1:0]    s3_op [RECORDED_OPS];
  logic [INDEX_BITS-1:0]    s3_first_rob;
  logic [3:0]               s3_valid_count;

  // S3 registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      s3_valid <= '0;
      s3_valid_count <= '0;
    end else begin
      s3_valid <= op_valid;
      s3_valid_count <= group_valid_count;
    end
  end

  // base mod 6 is found in S2, where the pointer is a register output
  logic [2:0]              base_phase;
  logic [RECORDED_OPS-1:0] s3_rotation;

  assign base_phase = 3'(base % SLOT_BITS'(RECORDED_OPS));

  always_ff @(posedge core_clk) begin
    s3_base <= base;
    for (int m = 0; m < RECORDED_OPS; m++) begin
      s3_rotation[m] <= (base_phase == 3'(m));
    end
    s3_first_rob <= group_first_rob;
    for (int r = 0; r < RECORDED_OPS; r++) begin
      s3_op[r] <= {op_kind[r], op_preg[r*PREG_BITS +: PREG_BITS], op_rob[r*ROB_BITS +: ROB_BITS]};
    end
  end

  for (genvar r = 0; r < RECORDED_OPS - 1; r++) begin : g_producer
    assign s3_producer[r*ENTRY_BITS +: ENTRY_BITS] = s3_op[r];
  end

  // base decode
  logic [DEPTH-1:0] base_hot;

  for (genvar e = 0; e < DEPTH; e++) begin : g_base_hot
    assign base_hot[e] = (s3_base == SLOT_BITS'(e));
  end

  // rotate the ops so that entry e always takes rotated op e mod 6
  logic [ENTRY_BITS-1:0] rotated [RECORDED_OPS];

  always_comb begin
    for (int p = 0; p < RECORDED_OPS; p++) begin
      rotated[p] = '0;
      for (int m = 0; m < RECORDED_OPS; m++) begin
        rotated[p] |= s3_op[(p - m + RECORDED_OPS) % RECORDED_OPS] & {ENTRY_BITS{s3_rotation[m]}};
      end
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [RECORDED_OPS-1:0] write_rank;
    logic                    write_enable;
    logic [ENTRY_BITS-1:0]   write_data;
    logic                    gated_clk;
    logic [ENTRY_BITS-1:0]   stored;
    logic [INDEX_BITS-1:0]   rob_offset;
    logic                    retire;

    for (genvar r = 0; r < RECORDED_OPS; r++) begin : g_rank
      assign write_rank[r] = base_hot[(e - r + DEPTH) % DEPTH] & s3_valid[r];
    end

    assign write_enable = |write_rank;

    // the rotation breaks where a group wraps past a depth that is no multiple of 6, so these entries select by rank
    if (e < RECORDED_OPS - 1 && DEPTH % RECORDED_OPS != 0) begin : g_wrap_select
      always_comb begin
        write_data = '0;
        for (int r = 0; r < RECORDED_OPS; r++) begin
          write_data |= s3_op[r] & {ENTRY_BITS{write_rank[r]}};
        end
      end
    end else begin : g_rotated
      assign write_data = rotated[e % RECORDED_OPS];
    end

    fv_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_data;
    end

    // retirement of rob indices handed out again
    assign rob_offset = stored[INDEX_BITS-1:0] - s3_first_rob;
    assign retire = (rob_offset < INDEX_BITS'(s3_valid_count));

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        entry_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= write_enable | (entry_valid[e] & !retire);
      end
    end

    assign entry_data[e*ENTRY_BITS +: ENTRY_BITS] = stored;
  end

endmodule
