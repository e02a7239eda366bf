{
  "top": "fersmite_vp",
  "files": [
    "build/fersmite_vp_metal/src/rtl/fv_pkg.sv",
    "build/fersmite_vp_metal/src/rtl/fv_sync.sv",
    "build/fersmite_vp_metal/src/rtl/fv_apb_slave.sv",
    "build/fersmite_vp_metal/src/rtl/fv_bank_arbiter.sv",
    "build/fersmite_vp_metal/src/rtl/fv_core_control.sv",
    "build/fersmite_vp_metal/src/rtl/fv_event_counters.sv",
    "build/fersmite_vp_metal/src/rtl/fv_group_decode.sv",
    "build/fersmite_vp_metal/src/rtl/fv_lookup_check.sv",
    "build/fersmite_vp_metal/src/rtl/fv_select_buffer.sv",
    "build/fersmite_vp_metal/src/rtl/fv_mbist.sv",
    "build/fersmite_vp_metal/src/rtl/fv_aligner.sv",
    "build/fersmite_vp_metal/src/rtl/fv_alloc_pointer.sv",
    "build/fersmite_vp_metal/src/rtl/fv_crossbar.sv",
    "build/fersmite_vp_metal/src/rtl/fv_clock_gate.sv",
    "build/fersmite_vp_metal/src/rtl/fv_window.sv",
    "build/fersmite_vp_metal/src/rtl/fv_predict_path.sv",
    "build/fersmite_vp_metal/src/rtl/fv_rename_capture.sv",
    "build/fersmite_vp_metal/src/rtl/fv_reset_sync.sv",
    "build/fersmite_vp_metal/src/rtl/fv_retry_hold.sv",
    "build/fersmite_vp_metal/src/rtl/fv_sram_conf.sv",
    "build/fersmite_vp_metal/src/rtl/fv_sram_dist.sv",
    "build/fersmite_vp_metal/src/rtl/fv_table_banks.sv",
    "build/fersmite_vp_metal/src/rtl/fv_dist_parity.sv",
    "build/fersmite_vp_metal/src/rtl/fv_train_update.sv",
    "build/fersmite_vp_metal/src/rtl/fv_train_queue.sv",
    "build/fersmite_vp_metal/src/rtl/fv_verify_lanes.sv",
    "build/fersmite_vp_metal/src/rtl/fersmite_vp.sv"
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
      "build/fersmite_vp_metal/src/tb/models/fakeram7_256x34.sv",
      "build/fersmite_vp_metal/src/tb/models/fakeram7_256x32.sv",
      "build/fersmite_vp_metal/src/tb/fersmite_vp_tb.sv"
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
      "+test=scan",
      "+test=ctrl_disable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fersmite_vp_metal/src/model/fersmite_vp_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fersmite_vp.sdc",
      "eco/spares_tied.sdc"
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
