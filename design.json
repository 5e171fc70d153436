{
  "top": "loop_filter_front",
  "files": ["rtl/*.v", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "axi_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "lff_tb",
    "files": ["tb/lff_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=mapoff +case=mapoff",
      "+test=lengths +case=lengths",
      "+test=stalls +case=stalls +seed=1",
      "+test=stalls +case=sizes +seed=2",
      "+test=wide +case=wide",
      "+test=scale +case=scale",
      "+test=resets +case=resets +seed=3 +verilator+rand+reset+2",
      "+test=axi +case=resets",
      "+test=stalls +case=dbf_pictures +seed=112",
      "+test=mapoff +case=dbf_pictures",
      "+test=resets +case=dbf_pictures +seed=3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["fakeram7_256x256", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_luma_per_lane_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
