module fv_event_counters (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         predict_enable,
  input  logic         running,
  input  logic [3:0]   ev_lookup,
  input  logic [3:0]   pd_valid,
  input  logic [3:0]   ev_conflict,
  input  logic [3:0]   ev_parity,
  input  logic [3:0]   mm_mismatch,
  input  logic         mm_flush,
  input  logic [2:0]   ev_train_drop,
  input  logic [2:0]   ev_counter_drop,
  output logic [255:0] counter_values
);

  localparam int COUNTERS = 8;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  // register order: lookups, predictions, conflicts, parity, mismatches, flushes, train drops, counter drops
  logic [2:0] increment [COUNTERS];
  logic [2:0] step [COUNTERS];

  assign step[0] = (predict_enable && running) ? count_ones(ev_lookup) : 3'd0;
  assign step[1] = count_ones(pd_valid);
  assign step[2] = count_ones(ev_conflict);
  assign step[3] = count_ones(ev_parity);
  assign step[4] = count_ones(mm_mismatch);
  assign step[5] = {2'b00, mm_flush};
  assign step[6] = ev_train_drop;
  assign step[7] = ev_counter_drop;

  // events are registered first, so that the adders start from flops
  logic [31:0] count [COUNTERS];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= 3'd0;
        count[i] <= 32'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= step[i];
        count[i] <= count[i] + {29'd0, increment[i]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_values[i*32 +: 32] = count[i];
    end
  end

endmodule
