module reset_sync_miter (
  input logic clk,
  input logic async_reset_n,
  input logic scan_mode
);

  logic reset_n;
  logic mutant_reset_n;

  fv_reset_sync u_reset_sync (
    .clk           (clk),
    .async_reset_n (async_reset_n),
    .scan_mode     (scan_mode),
    .reset_n       (reset_n)
  );

  fv_reset_sync_mutant u_mutant (
    .clk           (clk),
    .async_reset_n (async_reset_n),
    .scan_mode     (scan_mode),
    .reset_n       (mutant_reset_n)
  );

  always_comb begin
    assert (mutant_reset_n == reset_n);
  end

endmodule
