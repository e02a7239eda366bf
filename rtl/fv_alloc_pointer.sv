module fv_alloc_pointer
  import fv_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic                              core_clk,
  input  logic                              core_reset_n,
  input  logic [2:0]                        op_count,
  output logic [SLOT_BITS-1:0]              base
);

  localparam logic [SLOT_BITS:0] DEPTH_WIDE = (SLOT_BITS+1)'(DEPTH);

  logic [SLOT_BITS-1:0] pointer;
  logic [SLOT_BITS-1:0] pointer_next;
  logic [SLOT_BITS-1:0] advanced [RECORDED_OPS+1];

  // pointer plus every possible count, formed ahead of the count
  for (genvar k = 0; k <= RECORDED_OPS; k++) begin : g_advance
    logic [SLOT_BITS:0] raw;
    logic [SLOT_BITS-1:0] wrapped;
    assign raw = {1'b0, pointer} + (SLOT_BITS+1)'(k);
    assign wrapped = SLOT_BITS'(raw - DEPTH_WIDE);
    assign advanced[k] = (raw >= DEPTH_WIDE) ? wrapped : raw[SLOT_BITS-1:0];
  end

  // count selects
  always_comb begin
    pointer_next = '0;
    for (int k = 0; k <= RECORDED_OPS; k++) begin
      pointer_next |= advanced[k] & {SLOT_BITS{op_count == 3'(k)}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer_next;
    end
  end

  assign base = pointer;

endmodule
