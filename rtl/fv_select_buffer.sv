module fv_select_buffer (
  input  logic select_in,
  output logic select_out
);

  // named kit buffer, so that the mbist mode can hold its output by case analysis
  BUFx2_ASAP7_75t_R u_select_buf (
    .A (select_in),
    .Y (select_out)
  );

endmodule
