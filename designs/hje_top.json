{
  "top": "hje_top",
  "files": ["rtl/hje_*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.938, "target_ns": 0.938},
    {"port": "clk_reg", "period_ns": 1.876, "target_ns": 1.876}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hje_top_tb",
    "files": ["tb/hje_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top_reference.hex"],
    "plusargs": [
      "+test=workload",
      "+test=joins",
      "+test=long_chain",
      "+test=tables",
      "+test=commit",
      "+test=ingress",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hje_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64", "hje_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/hje_top/config.mk", "sdc": ["constraints/hje_top_func.sdc"]},
  "goal": {"figure": "bench_probe_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
