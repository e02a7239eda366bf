module fv_mbist (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         start,
  input  logic [543:0] dist_rd,
  input  logic [127:0] conf_rd,
  output logic         bist_active,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [33:0]  bist_wd_dist,
  output logic [31:0]  bist_wd_conf,
  output logic         init_done,
  output logic         mbist_done,
  output logic         mbist_running,
  output logic [19:0]  mbist_fail
);

  import fv_pkg::*;

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_FILL,
    STATE_IDLE,
    STATE_PREPARE,
    STATE_MARCH
  } state_t;

  // 0x5...5 over the widest word
  localparam logic [DIST_WORD_BITS-1:0] ALTERNATE = {(DIST_WORD_BITS / 2){2'b01}};

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic       checkerboard;
  logic       active;

  // march element decode
  logic single_op;
  logic march_write;
  logic descending;
  logic march_value;
  logic access_value;
  logic access_checkerboard;
  logic last_address;
  logic element_end;

  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign march_write = (element == 3'd0) || second_op;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = address == 8'hff;
  assign element_end = last_address && (single_op || second_op);

  // w1 in elements 1 and 3, r1 in elements 2 and 4
  assign march_value = march_write ? (element == 3'd1) || (element == 3'd3) : (element == 3'd2) || (element == 3'd4);

  assign access_value = (state == STATE_MARCH) && march_value;
  assign access_checkerboard = (state == STATE_MARCH) && checkerboard;

  // macro ports
  logic [DIST_WORD_BITS-1:0] pattern;

  assign bist_ce = (state == STATE_FILL) || (state == STATE_MARCH);
  assign bist_we = (state == STATE_FILL) || ((state == STATE_MARCH) && march_write);
  assign bist_addr = descending ? ~address : address;
  assign pattern = {DIST_WORD_BITS{access_value}} ^ ({DIST_WORD_BITS{access_checkerboard}} & (ALTERNATE ^ {DIST_WORD_BITS{bist_addr[0]}}));
  assign bist_wd_dist = pattern;
  assign bist_wd_conf = pattern[CONF_WORD_BITS-1:0];

  // the case analysis of the mbist mode holds this buffer's output
  fv_select_buffer u_bist_select (
    .select_in  (active),
    .select_out (bist_active)
  );

  // sequencer
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state <= STATE_INIT;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      checkerboard <= 1'b0;
      active <= 1'b1;
      init_done <= 1'b0;
      mbist_running <= 1'b0;
    end else begin
      case (state)
        STATE_FILL: begin
          address <= address + 8'd1;
          if (last_address) begin
            state <= STATE_IDLE;
            active <= 1'b0;
            init_done <= 1'b1;
            mbist_running <= 1'b0;
          end
        end

        STATE_IDLE: begin
          if (start && !mbist_done) begin
            state <= STATE_PREPARE;
            mbist_running <= 1'b1;
          end
        end

        // one idle cycle, so that running falls as the engine takes the macros
        STATE_PREPARE: begin
          state <= STATE_MARCH;
          active <= 1'b1;
        end

        STATE_MARCH: begin
          if (!single_op) begin
            second_op <= !second_op;
          end
          if (single_op || second_op) begin
            address <= address + 8'd1;
          end
          if (element_end) begin
            if (element == 3'd5) begin
              element <= 3'd0;
              checkerboard <= 1'b1;
              if (checkerboard) begin
                state <= STATE_FILL;
                checkerboard <= 1'b0;
              end
            end else begin
              element <= element + 3'd1;
            end
          end
        end

        // reset state, and any stray code
        default: begin
          state <= STATE_FILL;
        end
      endcase
    end
  end

  // done until the run bit is cleared
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mbist_done <= 1'b0;
    end else if (!start) begin
      mbist_done <= 1'b0;
    end else if ((state == STATE_FILL) && last_address && mbist_running) begin
      mbist_done <= 1'b1;
    end
  end

  // compare one cycle after the read
  logic compare_valid;
  logic expected_value;
  logic expected_checkerboard;
  logic expected_odd;
  logic [DIST_WORD_BITS-1:0] expected;
  logic [MACROS-1:0] read_error;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      compare_valid <= 1'b0;
      expected_value <= 1'b0;
      expected_checkerboard <= 1'b0;
      expected_odd <= 1'b0;
    end else begin
      compare_valid <= (state == STATE_MARCH) && !march_write;
      expected_value <= access_value;
      expected_checkerboard <= access_checkerboard;
      expected_odd <= bist_addr[0];
    end
  end

  assign expected = {DIST_WORD_BITS{expected_value}} ^ ({DIST_WORD_BITS{expected_checkerboard}} & (ALTERNATE ^ {DIST_WORD_BITS{expected_odd}}));

  always_comb begin
    for (int i = 0; i < DIST_BANKS; i++) begin
      read_error[i] = dist_rd[i*DIST_WORD_BITS +: DIST_WORD_BITS] != expected;
    end
    for (int i = 0; i < CONF_BANKS; i++) begin
      read_error[DIST_BANKS + i] = conf_rd[i*CONF_WORD_BITS +: CONF_WORD_BITS] != expected[CONF_WORD_BITS-1:0];
    end
  end

  // sticky fail bits
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mbist_fail <= '0;
    end else if (state == STATE_PREPARE) begin
      mbist_fail <= '0;
    end else if (compare_valid) begin
      mbist_fail <= mbist_fail | read_error;
    end
  end

endmodule
