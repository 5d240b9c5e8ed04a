{
  "top": "bp_tile",
  "files": ["rtl/lib/clock_gate.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hesdin_bp_tb",
    "files": ["rtl/lib/reset_sync.sv", "rtl/lib/sram_2p_256x32.sv", "rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_tile0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backpressure", "+test=framing", "+test=edges", "+test=saturate", "+test=registers", "+test=resets", "+test=wake", "+test=boundary", "+test=bist", "+test=two_blocks"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hesdin_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/bp_tile/config.mk", "sdc": ["constraints/bp_tile.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
