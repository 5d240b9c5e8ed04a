# ----------------------------------------------------------------------
# bp_tile.toml
# Sign-off configuration of the hardened tile
# ----------------------------------------------------------------------

include  = "signoff/bp_tile.limits.toml"
design   = "designs/bp_tile.json"
patience = 3

[files]
synth = "build/flow/bp_tile/results/ihp-sg13g2/bp_tile/base/1_2_yosys.v"
odb   = "build/flow/bp_tile/results/ihp-sg13g2/bp_tile/base/6_final.odb"
gds   = "build/flow/bp_tile/results/ihp-sg13g2/bp_tile/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bp_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bp_tile.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bp_tile.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the tile
# ----------------------------------------------------------------------

# Every tile port is registered inside the tile; the top's budget for the
# read return and the feedthrough channel sets these numbers.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
