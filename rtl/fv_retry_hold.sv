module fv_retry_hold
  import fv_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        mm_flush,
  input  logic [8:0]  mm_flush_rob,

  input  logic [7:0]  s1_valid,
  input  logic [71:0] s1_rob,

  output logic [7:0]  slot_retry
);

  logic       held_valid;
  logic [8:0] held_rob;
  logic       clear;
  logic       flush_older;

  // valid slots carrying the held index
  always_comb begin
    for (int s = 0; s < RENAME_SLOTS; s++) begin
      slot_retry[s] = held_valid & s1_valid[s] & (s1_rob[s*ROB_BITS +: ROB_BITS] == held_rob);
    end
  end

  assign clear = |slot_retry;

  // rob age, the wrap bit decides the direction of the compare
  assign flush_older = (mm_flush_rob[8] == held_rob[8]) ? (mm_flush_rob[7:0] < held_rob[7:0]) : (mm_flush_rob[7:0] > held_rob[7:0]);

  // a flush in the cycle of a clear replaces the index that is cleared
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      held_rob <= '0;
    end else if (mm_flush) begin
      held_valid <= 1'b1;
      if (!held_valid || clear || flush_older) begin
        held_rob <= mm_flush_rob;
      end
    end else if (clear) begin
      held_valid <= 1'b0;
    end
  end

endmodule
