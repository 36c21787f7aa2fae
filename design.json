{
  "top": "flt_top",
  "files": [
    "rtl/flt_pkg.sv",
    "rtl/flt_sram_256x128.sv",
    "rtl/flt_sram_256x64.sv",
    "rtl/flt_clock_gate.sv",
    "rtl/flt_reset_tree.sv",
    "rtl/flt_ingress.sv",
    "rtl/flt_hash.sv",
    "rtl/flt_fingerprint.sv",
    "rtl/flt_command.sv",
    "rtl/flt_way.sv",
    "rtl/flt_stash.sv",
    "rtl/flt_resolve.sv",
    "rtl/flt_config.sv",
    "rtl/flt_counters.sv",
    "rtl/flt_update_queue.sv",
    "rtl/flt_update_main.sv",
    "rtl/flt_update_refresh_lane.sv",
    "rtl/flt_update_refresh_stash.sv",
    "rtl/flt_update_refresh.sv",
    "rtl/flt_scanner.sv",
    "rtl/flt_update.sv",
    "rtl/flt_event_fifo.sv",
    "rtl/flt_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "flt_tb",
    "files": [
      "tb/flt_model.sv",
      "tb/flt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=reset",
      "+test=b2b,seeds",
      "+test=full,refreshlane",
      "+test=fill",
      "+test=ageing",
      "+test=linerate,refreshwindow,refreshrate",
      "+test=explicit,sharedfp",
      "+test=budget",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/flt_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flt_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
