rtl/fv_pkg.sv
rtl/fv_aligner.sv
rtl/fv_alloc_pointer.sv
rtl/fv_apb_slave.sv
rtl/fv_bank_arbiter.sv
rtl/fv_clock_gate.sv
rtl/fv_core_control.sv
rtl/fv_crossbar.sv
rtl/fv_dist_parity.sv
rtl/fv_event_counters.sv
rtl/fv_group_decode.sv
rtl/fv_lookup_check.sv
rtl/fv_mbist.sv
rtl/fv_predict_path.sv
rtl/fv_rename_capture.sv
rtl/fv_reset_sync.sv
rtl/fv_retry_hold.sv
rtl/fv_select_buffer.sv
rtl/fv_sram_conf.sv
rtl/fv_sram_dist.sv
rtl/fv_sync.sv
rtl/fv_table_banks.sv
rtl/fv_train_queue.sv
rtl/fv_train_update.sv
rtl/fv_verify_lanes.sv
rtl/fv_window.sv
rtl/fersmite_vp.sv
tb/models/fakeram7_256x34.sv
tb/models/fakeram7_256x32.sv
tb/fersmite_vp_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
