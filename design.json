{
  "top": "cpc_rx",
  "files": [
    "rtl/cpc_pkg.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/smp_capture.sv",
    "rtl/window_writer.sv",
    "rtl/code_generator.sv",
    "rtl/despread_engine.sv",
    "rtl/finger_sched.sv",
    "rtl/burst_track.sv",
    "rtl/chan_est.sv",
    "rtl/sir_tpc.sv",
    "rtl/ctl_decode.sv",
    "rtl/cpc_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "clk_radio", "period_ns": 32.552, "target_ns": 32.552}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_radio_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cpc_rx_tb",
    "files": ["tb/cpc_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phase_early",
      "+test=phase_late",
      "+test=slip",
      "+test=swap",
      "+test=frame",
      "+test=holdoff",
      "+test=resets",
      "+test=track",
      "+test=codewrite",
      "+test=overload",
      "+test=realign"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cpc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings/synth.tcl", "sdc": ["constraints/cpc_rx_func.sdc"]},
  "goal": {"figure": "bench_fingers_per_engine", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
