module fv_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test mode drives the reset straight from the pin. The select is a kit gate of its own, so that
  // holding scan_mode at 0 cuts the raw pin from every register in the functional modes.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (scan_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_reset_bypass (
    .A1 (scan_mode),
    .A2 (async_reset_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (reset_n)
  );

endmodule
