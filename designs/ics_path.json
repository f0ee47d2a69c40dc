{
  "top": "ics_path",
  "files": [
    "rtl/ics_bist_march.v",
    "rtl/ics_clock_gate.v",
    "rtl/ics_path.v",
    "rtl/ics_path_bist.v",
    "rtl/ics_path_cmul.v",
    "rtl/ics_path_coef.v",
    "rtl/ics_path_correlator.v",
    "rtl/ics_path_csa.v",
    "rtl/ics_path_delay.v",
    "rtl/ics_path_filter.v",
    "rtl/ics_path_frame.v",
    "rtl/ics_sram_256x48.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.233,
      "target_ns": 7.233
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ics_path_tb",
    "files": [
      "tb/monitors/ics_monitor_pkg.sv",
      "tb/monitors/ics_path_port_monitor.sv",
      "tb/ics_path_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delay_edges +seed=2",
      "+test=delay_change +seed=3",
      "+test=strobe_errors +seed=4",
      "+test=adapt_toggle +seed=5",
      "+test=full_scale +seed=6",
      "+test=resets +seed=7",
      "+test=bist +seed=8",
      "+test=bist +seed=9 +stuck_sram=u_delay_ram.u_macro"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/path.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ics_path.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
