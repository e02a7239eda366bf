{
  "top": "fersmite_vp",
  "files": [
    "rtl/fv_pkg.sv",
    "rtl/fv_sync.sv",
    "rtl/fv_apb_slave.sv",
    "rtl/fv_bank_arbiter.sv",
    "rtl/fv_core_control.sv",
    "rtl/fv_event_counters.sv",
    "rtl/fv_group_decode.sv",
    "rtl/fv_lookup_check.sv",
    "rtl/fv_select_buffer.sv",
    "rtl/fv_mbist.sv",
    "rtl/fv_aligner.sv",
    "rtl/fv_alloc_pointer.sv",
    "rtl/fv_crossbar.sv",
    "rtl/fv_clock_gate.sv",
    "rtl/fv_window.sv",
    "rtl/fv_predict_path.sv",
    "rtl/fv_rename_capture.sv",
    "rtl/fv_reset_sync.sv",
    "rtl/fv_retry_hold.sv",
    "rtl/fv_sram_conf.sv",
    "rtl/fv_sram_dist.sv",
    "rtl/fv_table_banks.sv",
    "rtl/fv_dist_parity.sv",
    "rtl/fv_train_update.sv",
    "rtl/fv_train_queue.sv",
    "rtl/fv_verify_lanes.sv",
    "rtl/fersmite_vp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fersmite_vp_tb",
    "files": [
      "tb/models/fakeram7_256x34.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/fersmite_vp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=coldstart",
      "+test=random",
      "+test=random_mixed",
      "+test=faults",
      "+test=flush",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=mbist",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fersmite_vp_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fersmite_vp.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
