{
  "top": "hesdin_bp",
  "files": ["rtl/lib/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "axil_clk", "period_ns": 15.0, "target_ns": 15.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hesdin_bp_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backpressure", "+test=framing", "+test=edges", "+test=saturate", "+test=registers", "+test=resets", "+test=wake", "+test=boundary", "+test=bist", "+test=two_blocks", "+test=status_rules"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hesdin_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "bp_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/hesdin_bp/config.mk", "sdc": ["constraints/hesdin_bp.sdc"]},
  "goal": {"figure": "bench_update_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
