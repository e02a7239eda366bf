module fv_core_control (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // control word from the apb side
  input  logic         ctrl_req,
  input  logic [6:0]   ctrl_word,
  output logic         ctrl_ack,

  // snapshot to the apb side
  input  logic         snapshot_req,
  output logic         snapshot_ack,
  output logic [21:0]  snapshot_mbist,
  output logic [255:0] snapshot_counters,

  // live state
  input  logic [255:0] counter_values,
  input  logic         init_done,
  input  logic         mbist_done,
  input  logic         mbist_running,
  input  logic [19:0]  mbist_fail,

  // control
  output logic         core_ready,
  output logic         running,
  output logic         predict_enable,
  output logic         train_enable,
  output logic [3:0]   threshold,
  output logic         mbist_run
);

  // threshold 2, everything else off
  localparam logic [6:0] CTRL_RESET = 7'h08;

  logic ctrl_req_sync;
  logic snapshot_req_sync;

  fv_sync u_ctrl_req_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .async_in (ctrl_req),
    .sync_out (ctrl_req_sync)
  );

  fv_sync u_snapshot_req_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .async_in (snapshot_req),
    .sync_out (snapshot_req_sync)
  );

  // readiness
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
      running <= 1'b0;
    end else begin
      core_ready <= init_done;
      running <= init_done && !mbist_running;
    end
  end

  // control word
  // Both handshakes acknowledge only once core_ready is set. A request still up from before a
  // core reset then waits until the apb side has seen core_ready fall and withdrawn it.
  logic ctrl_load;
  logic [6:0] ctrl_copy;

  assign ctrl_load = ctrl_req_sync && !ctrl_ack && core_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ctrl_ack <= 1'b0;
      ctrl_copy <= CTRL_RESET;
    end else begin
      if (ctrl_load) begin
        ctrl_copy <= ctrl_word;
      end
      if (!ctrl_req_sync) begin
        ctrl_ack <= 1'b0;
      end else if (core_ready) begin
        ctrl_ack <= 1'b1;
      end
    end
  end

  assign predict_enable = ctrl_copy[0];
  assign train_enable = ctrl_copy[1];
  assign threshold = ctrl_copy[5:2];
  assign mbist_run = ctrl_copy[6];

  // snapshot
  logic snapshot_load;

  assign snapshot_load = snapshot_req_sync && !snapshot_ack && core_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      snapshot_ack <= 1'b0;
    end else if (!snapshot_req_sync) begin
      snapshot_ack <= 1'b0;
    end else if (core_ready) begin
      snapshot_ack <= 1'b1;
    end
  end

  // kept through a core reset, so that a read whose acknowledge is on its way still returns it
  always_ff @(posedge core_clk) begin
    if (snapshot_load) begin
      snapshot_mbist <= {mbist_done, mbist_running, mbist_fail};
      snapshot_counters <= counter_values;
    end
  end

endmodule
