{
  "top": "ics_top",
  "files": [
    "build/src/rtl/ics_apb_access_bus.v",
    "build/src/rtl/ics_apb_access_sample.v",
    "build/src/rtl/ics_apb_bridge.v",
    "build/src/rtl/ics_apb_settings_bus.v",
    "build/src/rtl/ics_apb_settings_sample.v",
    "build/src/rtl/ics_apb_slave.v",
    "build/src/rtl/ics_bist_control.v",
    "build/src/rtl/ics_bist_march.v",
    "build/src/rtl/ics_clock_gate.v",
    "build/src/rtl/ics_coef_loader.v",
    "build/src/rtl/ics_crossbar.v",
    "build/src/rtl/ics_frame_control.v",
    "build/src/rtl/ics_init_sweep.v",
    "build/src/rtl/ics_path.v",
    "build/src/rtl/ics_path_bist.v",
    "build/src/rtl/ics_path_cmul.v",
    "build/src/rtl/ics_path_coef.v",
    "build/src/rtl/ics_path_correlator.v",
    "build/src/rtl/ics_path_csa.v",
    "build/src/rtl/ics_path_delay.v",
    "build/src/rtl/ics_path_filter.v",
    "build/src/rtl/ics_path_frame.v",
    "build/src/rtl/ics_receive_pipe.v",
    "build/src/rtl/ics_ref_correlator.v",
    "build/src/rtl/ics_reset_sync.v",
    "build/src/rtl/ics_reset_view.v",
    "build/src/rtl/ics_revision_cell.v",
    "build/src/rtl/ics_sample_registers.v",
    "build/src/rtl/ics_solve_control.v",
    "build/src/rtl/ics_solver.v",
    "build/src/rtl/ics_solver_collect.v",
    "build/src/rtl/ics_solver_diagonal.v",
    "build/src/rtl/ics_solver_leader.v",
    "build/src/rtl/ics_solver_update.v",
    "build/src/rtl/ics_solver_writeback.v",
    "build/src/rtl/ics_sram_256x32_2p.v",
    "build/src/rtl/ics_sram_256x48.v",
    "build/src/rtl/ics_sram_64x64.v",
    "build/src/rtl/ics_sync.v",
    "build/src/rtl/ics_top.v",
    "build/src/rtl/ics_transmit_pipe.v"
  ],
  "inc": [
    "build/src/rtl"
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
      "build/src/tb/monitors/ics_monitor_pkg.sv",
      "build/src/tb/monitors/ics_apb_response_monitor.sv",
      "build/src/tb/ics_top_tb.sv"
    ],
    "inc": [
      "build/src/rtl"
    ],
    "data": [
      "build/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/src/tests/cases",
      "+test=converge +out_range=levels +cases=build/src/tests/cases",
      "+test=delay_edges +out_range=bist +cases=build/src/tests/cases",
      "+test=delay_split +version=bist +cases=build/src/tests/cases",
      "+test=strobe_errors +rx_clip=levels +cases=build/src/tests/cases",
      "+test=adapt_toggle +version=resets +cases=build/src/tests/cases",
      "+test=quiet_burst +out_range=resets +cases=build/src/tests/cases",
      "+test=hold_change +out_range=clear +cases=build/src/tests/cases",
      "+test=resets +rx_clip=resets +reset_cut=bus +cases=build/src/tests/cases",
      "+test=apb_map +rx_clip=clear +reset_cut=main +cases=build/src/tests/cases",
      "+test=bist +rx_clip=bist +cases=build/src/tests/cases",
      "+test=bist_fault +stuck_sram=u_path_00 +cases=build/src/tests/cases"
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
