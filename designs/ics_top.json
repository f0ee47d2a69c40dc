{
  "top": "ics_top",
  "files": [
    "rtl/ics_apb_access_bus.v",
    "rtl/ics_apb_access_sample.v",
    "rtl/ics_apb_bridge.v",
    "rtl/ics_apb_settings_bus.v",
    "rtl/ics_apb_settings_sample.v",
    "rtl/ics_apb_slave.v",
    "rtl/ics_bist_control.v",
    "rtl/ics_bist_march.v",
    "rtl/ics_clock_gate.v",
    "rtl/ics_coef_loader.v",
    "rtl/ics_crossbar.v",
    "rtl/ics_frame_control.v",
    "rtl/ics_init_sweep.v",
    "rtl/ics_path.v",
    "rtl/ics_path_bist.v",
    "rtl/ics_path_cmul.v",
    "rtl/ics_path_coef.v",
    "rtl/ics_path_correlator.v",
    "rtl/ics_path_csa.v",
    "rtl/ics_path_delay.v",
    "rtl/ics_path_filter.v",
    "rtl/ics_path_frame.v",
    "rtl/ics_receive_pipe.v",
    "rtl/ics_ref_correlator.v",
    "rtl/ics_reset_sync.v",
    "rtl/ics_revision_cell.v",
    "rtl/ics_sample_registers.v",
    "rtl/ics_solve_control.v",
    "rtl/ics_solver.v",
    "rtl/ics_solver_collect.v",
    "rtl/ics_solver_diagonal.v",
    "rtl/ics_solver_leader.v",
    "rtl/ics_solver_update.v",
    "rtl/ics_solver_writeback.v",
    "rtl/ics_sram_256x32_2p.v",
    "rtl/ics_sram_256x48.v",
    "rtl/ics_sram_64x64.v",
    "rtl/ics_sync.v",
    "rtl/ics_top.v",
    "rtl/ics_transmit_pipe.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.233,
      "target_ns": 7.233
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "ics_top_tb",
    "files": [
      "tb/monitors/ics_monitor_pkg.sv",
      "tb/monitors/ics_apb_response_monitor.sv",
      "tb/ics_top_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=delay_edges",
      "+test=delay_split +version=bist",
      "+test=strobe_errors +rx_clip=levels",
      "+test=adapt_toggle +version=resets",
      "+test=quiet_burst",
      "+test=hold_change",
      "+test=resets +rx_clip=resets",
      "+test=apb_map +rx_clip=clear",
      "+test=bist +rx_clip=bist",
      "+test=bist_fault +stuck_sram=u_path_00"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/canceller.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "ics_path"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ics_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 6
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
