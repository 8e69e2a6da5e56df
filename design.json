{
  "top": "tarifa_sm",
  "files": [
    "rtl/tsm_clock_gate.sv",
    "rtl/tsm_sync.sv",
    "rtl/tsm_sram_256x48.sv",
    "rtl/tsm_sram_256x64.sv",
    "rtl/tsm_bist_compare.sv",
    "rtl/tsm_frontend.sv",
    "rtl/tsm_spread.sv",
    "rtl/tsm_rbank.sv",
    "rtl/tsm_tstore.sv",
    "rtl/tsm_sched.sv",
    "rtl/tsm_score.sv",
    "rtl/tsm_result.sv",
    "rtl/tsm_mbist.sv",
    "rtl/tsm_seq.sv",
    "rtl/tsm_ctrl.sv",
    "rtl/tarifa_sm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.143, "target_ns": 7.143},
    {"port": "ctrl_clk", "period_ns": 14.286, "target_ns": 14.286}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tarifa_sm_tb",
    "files": ["tb/tarifa_sm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=random +ctrl_skew_ps=500",
      "+test=dr1 +ctrl_skew_ps=0",
      "+test=reset_core +ctrl_skew_ps=100",
      "+test=reset_ctrl +then=test_reset +ctrl_skew_ps=400",
      "+test=stall +ctrl_skew_ps=300 +seed=7",
      "+test=axi +ctrl_skew_ps=0",
      "+test=mbist +ctrl_skew_ps=450",
      "+test=framing +ctrl_skew_ps=200",
      "+test=windows +ctrl_skew_ps=0",
      "+test=tpl_sets +ctrl_skew_ps=150 +seed=1",
      "+test=bist_drain +ctrl_skew_ps=250 +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tarifa_sm.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/tarifa_sm_func.sdc"]},
  "goal": {"figure": "bench_score_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
