module fv_apb_slave (
  input  logic         apb_clk,
  input  logic         apb_reset_n,

  // apb3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // core side
  input  logic         core_ready,
  output logic         ctrl_req,
  output logic [6:0]   ctrl_word,
  input  logic         ctrl_ack,
  output logic         snapshot_req,
  input  logic         snapshot_ack,
  input  logic [21:0]  snapshot_mbist,
  input  logic [255:0] snapshot_counters
);

  localparam logic [31:0] BLOCK_ID = 32'h4656_0001;
  localparam logic [6:0] CTRL_RESET = 7'h08;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CTRL,
    ACCESS_SNAPSHOT
  } access_t;

  // synchronizers
  logic core_ready_sync;
  logic ctrl_ack_sync;
  logic snapshot_ack_sync;

  fv_sync u_core_ready_sync (
    .clk      (apb_clk),
    .reset_n  (apb_reset_n),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  fv_sync u_ctrl_ack_sync (
    .clk      (apb_clk),
    .reset_n  (apb_reset_n),
    .async_in (ctrl_ack),
    .sync_out (ctrl_ack_sync)
  );

  fv_sync u_snapshot_ack_sync (
    .clk      (apb_clk),
    .reset_n  (apb_reset_n),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_sync)
  );

  // address decode
  logic [9:0] word;
  logic       select_id;
  logic       select_ctrl;
  logic       select_status;
  logic       select_mbist;
  logic       select_counter;
  logic       select_core;

  assign word = apb_paddr[11:2];
  assign select_id = word == 10'd0;
  assign select_ctrl = word == 10'd1;
  assign select_status = word == 10'd2;
  assign select_mbist = word == 10'd4;
  assign select_counter = word[9:3] == 7'd1;
  assign select_core = select_ctrl || select_mbist || select_counter;

  // register views
  logic [6:0]  ctrl_copy;
  logic        resend_due;
  logic        ctrl_busy;
  logic [31:0] ctrl_view;
  logic [31:0] status_view;
  logic [31:0] snapshot_view;
  logic [6:0]  write_word;

  assign ctrl_busy = ctrl_req || ctrl_ack_sync || resend_due;
  assign ctrl_view = {23'd0, ctrl_copy[6], ctrl_copy[5:2], 2'd0, ctrl_copy[1:0]};
  assign status_view = {30'd0, ctrl_busy, core_ready_sync};
  assign write_word = {apb_pwdata[8], apb_pwdata[7:4], apb_pwdata[1:0]};

  // the core side holds the snapshot stable from its acknowledge until the request falls
  assign snapshot_view = select_mbist ? {snapshot_mbist[21:20], 10'd0, snapshot_mbist[19:0]} : snapshot_counters[word[2:0]*32 +: 32];

  // access
  access_t access_state;
  logic    setup;
  logic    ctrl_write_done;
  logic    snapshot_done;

  // an access phase with no answer pending counts as a setup too, so that a transfer that
  // straddles the release of the apb reset is still answered
  assign setup = apb_psel && (!apb_penable || !apb_pready);

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      access_state <= ACCESS_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (access_state)
        ACCESS_CTRL: begin
          if (ctrl_write_done) begin
            access_state <= ACCESS_IDLE;
            apb_pready <= 1'b1;
          end else if (!core_ready_sync) begin
            access_state <= ACCESS_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end

        ACCESS_SNAPSHOT: begin
          if (snapshot_done) begin
            access_state <= ACCESS_IDLE;
            apb_pready <= 1'b1;
            apb_prdata <= snapshot_view;
          end else if (!core_ready_sync) begin
            access_state <= ACCESS_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end

        // idle, and any stray code
        default: begin
          if (setup) begin
            apb_prdata <= '0;
            if (select_core && !core_ready_sync) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (apb_pwrite) begin
              if (select_ctrl) begin
                access_state <= ACCESS_CTRL;
              end else begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
              end
            end else if (select_mbist || select_counter) begin
              access_state <= ACCESS_SNAPSHOT;
            end else if (select_id) begin
              apb_pready <= 1'b1;
              apb_prdata <= BLOCK_ID;
            end else if (select_ctrl) begin
              apb_pready <= 1'b1;
              apb_prdata <= ctrl_view;
            end else if (select_status) begin
              apb_pready <= 1'b1;
              apb_prdata <= status_view;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // control word handshake
  // A new request is raised only after the previous acknowledge has fallen. The word changes
  // only then, so it is stable whenever the core side can load it.
  logic ctrl_writing;
  logic core_ready_seen;
  logic resend_pending;
  logic ctrl_start;

  assign ctrl_write_done = ctrl_req && ctrl_writing && ctrl_ack_sync;
  assign ctrl_start = !ctrl_req && !ctrl_ack_sync && core_ready_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      ctrl_req <= 1'b0;
      ctrl_writing <= 1'b0;
      ctrl_word <= CTRL_RESET;
      ctrl_copy <= CTRL_RESET;
    end else if (ctrl_req) begin
      if (ctrl_ack_sync) begin
        ctrl_req <= 1'b0;
        ctrl_writing <= 1'b0;
        if (ctrl_writing) begin
          ctrl_copy <= ctrl_word;
        end
      end else if (!core_ready_sync) begin
        ctrl_req <= 1'b0;
        ctrl_writing <= 1'b0;
      end
    end else if (ctrl_start) begin
      if (resend_due) begin
        ctrl_req <= 1'b1;
        ctrl_word <= ctrl_copy;
      end else if (access_state == ACCESS_CTRL) begin
        ctrl_req <= 1'b1;
        ctrl_writing <= 1'b1;
        ctrl_word <= write_word;
      end
    end
  end

  // resend when the core side becomes ready, which an apb reset also shows
  assign resend_due = core_ready_sync && (resend_pending || !core_ready_seen);

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      core_ready_seen <= 1'b0;
      resend_pending <= 1'b0;
    end else begin
      core_ready_seen <= core_ready_sync;
      resend_pending <= resend_due && !(ctrl_req && ctrl_ack_sync);
    end
  end

  // snapshot handshake
  assign snapshot_done = snapshot_req && snapshot_ack_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_req) begin
      if (snapshot_ack_sync || !core_ready_sync) begin
        snapshot_req <= 1'b0;
      end
    end else if ((access_state == ACCESS_SNAPSHOT) && !snapshot_ack_sync && core_ready_sync) begin
      snapshot_req <= 1'b1;
    end
  end

endmodule
