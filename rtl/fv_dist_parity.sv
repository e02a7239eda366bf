module fv_dist_parity (
  input  logic [25:0] data,
  output logic [7:0]  parity
);

  // bit j covers data bits j, j+8, j+16 and j+24
  always_comb begin
    parity = '0;
    for (int index = 0; index < 26; index++) begin
      parity[index % 8] = parity[index % 8] ^ data[index];
    end
  end

endmodule
