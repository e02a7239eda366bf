module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];
  logic [31:0] stuck_mask;
  logic [7:0]  stuck_row;

  function automatic string plain(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") result = {result, text.substr(i, i)};
    end
    return result;
  endfunction

  // one cell of the instance named by +stuck_macro holds 1 whatever is written
  initial begin
    string target;
    string path;
    int row;
    int bit_index;
    stuck_mask = '0;
    row = 37;
    bit_index = 3;
    void'($value$plusargs("stuck_row=%d", row));
    void'($value$plusargs("stuck_bit=%d", bit_index));
    stuck_row = 8'(row);
    if ($value$plusargs("stuck_macro=%s", target)) begin
      path = plain($sformatf("%m"));
      target = plain(target);
      if (target.len() <= path.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
        stuck_mask[bit_index] = 1'b1;
        $display("%m: bit %0d of row %0d stuck at 1", bit_index, row);
      end
    end
  end

  // a read during a write returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= addr_in == stuck_row ? wd_in | stuck_mask : wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
