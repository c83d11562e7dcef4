{
  "top": "ddnp",
  "files": [
    "build/eco41/src/rtl/ddnp_pkg.sv",
    "build/eco41/src/rtl/ddnp_clock_gate.sv",
    "build/eco41/src/rtl/ddnp_reset_sync.sv",
    "build/eco41/src/rtl/ddnp_sync.sv",
    "build/eco41/src/rtl/ddnp_sram_256x128.sv",
    "build/eco41/src/rtl/ddnp_sram_256x64.sv",
    "build/eco41/src/rtl/ddnp_bus_stage.sv",
    "build/eco41/src/rtl/ddnp_capture.sv",
    "build/eco41/src/rtl/ddnp_sample_read.sv",
    "build/eco41/src/rtl/ddnp_shadow.sv",
    "build/eco41/src/rtl/ddnp_filter.sv",
    "build/eco41/src/rtl/ddnp_branch_metric.sv",
    "build/eco41/src/rtl/ddnp_acs.sv",
    "build/eco41/src/rtl/ddnp_sova.sv",
    "build/eco41/src/rtl/ddnp_best_state.sv",
    "build/eco41/src/rtl/ddnp_det_output.sv",
    "build/eco41/src/rtl/ddnp_detect.sv",
    "build/eco41/src/rtl/ddnp_adapt.sv",
    "build/eco41/src/rtl/ddnp_fold_word.sv",
    "build/eco41/src/rtl/ddnp_fold.sv",
    "build/eco41/src/rtl/ddnp_divsqrt.sv",
    "build/eco41/src/rtl/ddnp_refresh.sv",
    "build/eco41/src/rtl/ddnp_st_arbiter.sv",
    "build/eco41/src/rtl/ddnp_pa_arbiter.sv",
    "build/eco41/src/rtl/ddnp_handshake_source.sv",
    "build/eco41/src/rtl/ddnp_handshake_sink.sv",
    "build/eco41/src/rtl/ddnp_apb_regs.sv",
    "build/eco41/src/rtl/ddnp_core_ctrl.sv",
    "build/eco41/src/rtl/ddnp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddnp_tb",
    "files": [
      "build/eco41/src/tb/ddnp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=config",
      "+test=framing",
      "+test=contexts",
      "+test=contexts_gaps",
      "+test=same_copy",
      "+test=extremes",
      "+test=st_race",
      "+test=xcheck",
      "+test=quiet"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddnp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ddnp_func.sdc",
      "constraints/ddnp_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
