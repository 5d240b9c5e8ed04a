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
# Macros
# ----------------------------------------------------------------------

# The tile holds no SRAM, but the top's bench that tests it does
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Port budgets of the tile
# ----------------------------------------------------------------------

# The scan chains end on lockup latches that release the last bit at the
# falling edge, so scan_out keeps 40% of the period outside, and scan_in,
# which the previous tile's scan_out drives, takes the other 60%
[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_in*"]
input_pct  = [0.0, 60.0]

# Every other tile port is registered inside the tile; the top's budget
# for the read return and the feedthrough channel sets these numbers.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Each chain ends on a latch that is open while the clock is low, so the
# next chain segment captures its last bit with half a cycle of hold
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the scan chain ends, added by the flow's scan stitching"

# The tile carries test_mode so that every level has the same test pins.
# It has no reset synchronizer to bypass, so nothing inside reads it.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile's resets come synchronized from the top, so test_mode selects nothing inside it"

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
