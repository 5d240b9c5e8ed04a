# Hesdin-BP

Hesdin-BP is the cone-beam FDK voxel backprojector of an inspection CT
reconstruction chip, a hard macro on IHP SG13G2 at 133.33 MHz. It updates
an 8x8x16 voxel block one view at a time from a 64-bit AXI4-Stream of
projection windows and drains the finished block on a second stream. Four
instances of the hardened tile `bp_tile` backproject; the top `hesdin_bp`
holds the footprint feeder, eight footprint banks and four accumulator
banks in twelve two-port SRAMs, the read crossbar, the drain and an
AXI4-Lite register file. Function and interface: `doc/specification.rst`
and `doc/interface.rst`; chip integration: `doc/integration.rst`.

<img src="runs/hesdin_bp_routed.png" width="420" alt="hesdin_bp after routing and its ECO">

*The top's third layout of the current RTL after routing, its ECO and
its fill stage, SIGNOFF PASS in its whole run: four tiles on the south
edge, three rows of banks above them and the top's cells as a density map
(runs/hesdin_bp_routed.png; the tile: runs/bp_tile_routed.png).*

## Results

Three builds stand behind the figures below, and each row names its own.
Their databases are gone: the machine that held them was replaced. A
fourth, build D, is under way from an empty build folder with the flow
of this commit. Its tile repeats the tile's figures below to the last
digit; its top has no figure in the table yet (below, under Release and
open items).

- **Build C**, of the current RTL: the tile of the clean build of commit
  89a9ef9 (its RTL unchanged since), SIGNOFF PASS in a whole run at
  707e009; the top built anew from synthesis at 89c7dbe, its ECO passes
  run at 707e009 and 2abc5aa, its diodes passes at a7347ad, its tile
  inputs pass, fill, finish and views at eaad1a2, and its whole sign-off
  runs, release run, density variant and timing with the fill grounded
  at eaad1a2 (run record Reset Clear Through D, sections 13 to 18). The
  top's figures come from it.
- **Clean build A**: `make signoff` from a clean checkout of commit
  4a5e69f, the tile then filled at commit 712ef1d (run record Fill
  Stage). The tile's figures with fill come from it; build C's tile is
  the same layout.
- **Earlier clean build** (E): `make signoff` from a clean checkout of
  commit 61a6d04, continued up to d021e60, of the RTL before f6aafa3
  (run record Rebuild on the Current Machine). The tile's density trial
  in the kit's full deck comes from it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup | 7.5 ns, WNS >= 0 at sign-off | tile +0.269 ns with fill (+0.26887); top +0.026 ns with fill (+0.025711), func and capture; every mode and corner met | tile: release run, A (build D's whole run the same); top: whole run, C |
| Hold, slow, typical and fast | >= 0 | tile +0.225 ns slow, +0.098 ns typical, +0.031 ns fast with fill; top +0.162 ns slow, +0.089 ns typical, +0.051 ns fast with fill | tile: release run, A (build D's whole run the same); top: whole run, C |
| Timing with every fill shape grounded (the fill's largest load; sign-off's extraction leaves fill out) | setup at slow and hold at fast >= 0 | tile setup +0.136 ns, hold +0.056 ns fast, slew and capacitance pass; top **setup -0.0127 ns** at slow func and capture (a listed miss: `bist_en` to `u_bist_access.men_a_q[6]`, +0.0257 ns without the fill) and **315.4 fF against 300 fF** at one `sg13g2_buf_1` (`place10596`, 299.9 fF without the fill), hold +0.055 ns fast; flat timing the same, setup -0.012 ns slow | `make fill-timing`, C |
| Density, kit's rules on the level's own layers | Activ 35-55%, GatPoly >= 15%, Metal1-5 35-60%, TopMetal1 25-70%, 800 um windows | tile after fill: Activ 41.58%, GatPoly 24.73%, Metal1 41.49%, Metal2 37.47%, Metal3 37.93%, Metal4 38.66%, windows 32.2% to 42.1% (before: Activ 34.15%, Metal2 9.34%); in the kit's density deck (with its main and extra rules) only the rules on the top's and the chip's layers fail, each a pending row: verdict OPEN (`runs/bp_tile_density.txt`); top after fill (388,507 fill shapes): Activ 40.76%, GatPoly 26.76%, Metal1 41.55%, Metal2 36.53%, Metal3 36.28%, Metal4 39.40%, TopMetal1 31.85%, but **Metal5 34.23%** against 35% and 22.0% to 24.2% in the ten windows over the bank rows against 25% (a listed miss, two pending rows: verdict OPEN; `runs/hesdin_bp_density.txt`) | density figures and density variant: tile A, top C |
| Flat timing across the levels, clear-to-output arcs held | no negative slack; no clear-arc path to a port or the other domain | setup +0.045 ns at slow func and capture, +2.168 ns fast; every mode and corner met; hold +0.162 ns slow, +0.051 ns fast; no clear-arc path to a port or the other domain in any mode or corner | own check, C |
| Skew across top and tiles | 0.6 ns | 0.527 ns slow, 0.322 ns fast | own check, C |
| Mean clock insertion at the slow corner | below the third layout's 4.46 ns | 2.861 ns | top whole run, C |
| Port skew at `clk` | 0.5 ns (1.2 ns in shift) | 0.248 ns slow, 0.221 ns typical, 0.197 ns fast; `axil_clk` 0.020 ns | top whole run, C |
| Clock slew | 150 ps at the typical corner | tile 73.4 ps (release run, A), top 137.2 ps (whole run, C) | as named |
| Flow against sign-off | within 50 ps, same pins | within 8 ps at the tile and 7 ps at the top, pin lists agree | `make correlation`, C |
| Tile utilization, channels, pin pairs | 58%, at most 12 um, every pair | 59.44%, 11.84 um, 324 pairs on Metal3 | own checks, C |
| Hold buffers | under 8% of cell area | tile 0.48%, top 4.52% | own check, C |
| Antenna diodes at the tiles' boundary; stricter antenna deck | every gate; ratio 200 (220 may stand) | tile 151 of 151, top 483 of 483; strict deck passes on the top's GDS (2 gates standing at up to 220) | own checks, C |
| Clock gates with test enable | every gate | 77 in the tile, 52 in the top | own check, C |
| Routing, DRC, LVS, antenna | clean | tile with fill: SIGNOFF PASS at the release bars, 29 checks (`runs/bp_tile_signoff.txt`), and its extra rules pass in the density variant; top with fill: SIGNOFF PASS in its whole run, 31 checks (`runs/hesdin_bp_signoff_current_rtl.txt`; the kit's extra rules not run, below) | tile: A; top: whole run, C |
| Die area | 8,102,160 um2 (top), 1,033,500 um2 (tile) | both at their goals | whole runs |
| Sustained update rate | at least 2.5 per cycle | 3.132 (10,462 cycles for 32 views) | top sign-off bench |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.75% of branches | top whole run, C |
| Mutants | 26 of 30, 14 of 20 in control logic; a release counts the main bench | tile 90.0% and 90.0% in control logic by the main bench (release run, A); top 28 of 30 (93.3%) and 19 of 20 in control logic with both benches (whole run, C), **25 of 30** (83.3%) and 18 of 20 in control logic by the main bench in the release draw (a listed miss) | tile: release run, A; top: whole run and release run, C |
| Static IR drop | 1.5% per level | tile 0.044% with fill (release run, A), top 0.062% with fill (whole run, C) | as named |
| Idle to full-load power | at most 15% | 2.36% at the typical corner | own check, C |
| Scan shift through every chain | every chain | 4 tile chains and 8 top chains pass | own check, C |
| CI time | about 20 minutes | 8 min 48 s at 666821f beside a density run, 8 min 13 s at bd591f4 on an idle machine, 10 min 29 s at 707e009 beside a top ECO pass; 24.7 min at d2a1b3a beside two flow runs and two sign-off runs | CI trials on clean checkouts |

## Release and open items

Release 1.0 is commit 8df4117 (both levels without fill; at the release
bars the tile passed and the top failed on the main bench's mutants
alone). Release 1.1 is not made.

Commits f6aafa3, a1e6cb9, c88e556 and 89c7dbe change the top's RTL:
STATUS.DRAINING stays 1 until the drain's last beat is taken, START is
refused while BIST mode is on, every register that drives a port or is
read in the other clock domain takes the reset through D, with the
register file's clear taken from the AXI4-Lite synchronizer's output
(Hesdin-BP Specification, sections 8.2 and 8.3; run record Reset Clear
Through D), and the drain's output queue is a port register with a ring
behind it (section 6). The tile's RTL is unchanged. Flat timing follows
the clear-to-output arcs and holds every path through an asynchronous
clear that ends at a port or in the other domain. The final Liberty views
of both levels are built on sign-off's extraction at each corner's RC.

Build C stands behind the current RTL. The tile is the clean build of
commit 89a9ef9, unchanged by the RTL changes, and its whole sign-off run
at 707e009 gives SIGNOFF PASS (29 checks, record 21 of 21, setup +0.269
ns, hold +0.031 ns). The top was built anew from synthesis at 89c7dbe;
its ECO passes ran with the checkout at 707e009, from 5_10_repair at
2abc5aa, its diodes passes at a7347ad, and its last pass (5_11_inputs),
fill, finish and views at eaad1a2. The mends since the second layout:
the register file's clear comes from the AXI4-Lite synchronizer's output
(89c7dbe), the fill stays off the port pins, the drive steps buffer
macro outputs near a slew or capacitance limit ahead of the fill's
coupling, the diodes passes take the port diode check's misses, a gate
with no stronger size on a failing path gets a buffer, and the last
pass sizes up the drivers of nets into tile inputs whose slack is under
the slew at the tile's pins, which the tile's views do not charge: their
setup and hold at each input are scalars written with no input driver.
The top's whole sign-off run at eaad1a2 with `--record` gives SIGNOFF
PASS (30 checks: setup +0.026 ns, hold +0.051 ns, crossings, routing,
DRC, LVS, antenna and electrical pass with the fill, power 147.2 mW),
and a second whole run of the same checkout without `--record` gives
SIGNOFF PASS with 31 checks, record 22 of 22 and the same figures
(`runs/hesdin_bp_signoff_current_rtl.txt`).

The project's own checks on build C at eaad1a2 pass: the tile's
utilization, channels and pin pairs, hold buffers, port diodes, clock
gates, the four-state reset check, the strict antenna deck, scan shift,
idle power, the flow's correlation with sign-off and flat timing (setup
+0.045 ns at the slow corner in func and capture, where the scan path
from `scan_in[1]` into tile 0 missed by 0.063 ns on the layout before
the last pass). The clear-arc groups have no path in any mode or corner.

Since build C, the flow gives every SRAM signal input an antenna diode
(clock inputs excepted) within the BIST bus step after global routing,
and the port diode check judges each SRAM input by the metal joined to
it before a driver or diode joins, against 59% of the strict deck's
limit; its misses go to the diodes passes in place of a hand list (run
record Clean Build D, section 2). On a clean build of d7cfcd8 the strict
deck had marked `u_fbank4.u_macro/A_REN` at 221 on Metal3 against 200
(220 may stand). The top fills Metal5 over the SRAMs, which hold no
Metal5 (section 4), and its drive steps take a slow net below 0.05 ns of
setup slack and a net into an SRAM input over nine tenths of a slew or
capacitance limit (section 5). CI runs the tile's own bench, whose
full-rate runs catch a read port that leaves reset with one credit
counted as in flight (section 3); the block's bench cannot, since that
port changes no result. No RTL changed.

Build D is the steps of `make signoff` from an empty build folder: the
tile's flow with the checkout at d7cfcd8 to a33d2ec (no file that it
reads changed), then `make signoff-continue`, whose top's flow started
with the checkout at 6492946 (run record Clean Build D). The tile's
flow took 3 h 35 min and its whole sign-off run gives SIGNOFF PASS (29
checks, record 21 of 21) with the figures of builds A and C to the last
digit: setup +0.268871 ns, hold +0.031335 ns, power 25.078 mW
(`runs/bp_tile_signoff_build_d.txt`). The top reached detailed routing's end in 1 h 12 min with
no violation, the antenna repair leaving no net over the router's
limits, and global routing without overflow with the 3,648 SRAM diodes
in. Its ECO passes, fill, views and whole sign-off run, and the own
checks, were still to run when these figures were written;
`make signoff-continue` goes on from the first pass that had not ended.

**The design is not signed off.** No layout of the current flow has
been through the top's sign-off run: build C's top, SIGNOFF PASS in its
whole run, was made by the flow before the SRAM diodes and the Metal5
fill over the SRAMs, and its databases are gone. Build C's release run
failed on the mutants, the misses below stand, and no `make signoff`
from one clean checkout stands behind the figures.

Still open, each a listed miss or a run not made: the top's release run
on build C at eaad1a2 fails on the main bench's mutants alone (25 of 30
against 26; the release pending row gives the survivors and the attempts
made), the top's density variant misses on Metal5 (34.23% against 35%,
and 22.0% to 24.2% against 25% in the ten windows over the bank rows; two
pending rows), and its timing with every fill shape grounded misses setup
by 0.0127 ns on one path from `bist_en` and the 300 fF capacitance limit
by 15.4 fF at one `sg13g2_buf_1` (a pending row); the mends of the last
two are in the flow (4efc239, a33d2ec) and have no run on a finished top.
No finished top of the current flow has been through the strict antenna
deck. The kit's extra
DRC rules have not been run on the filled top (`make drc-extra-top`), and
no clean `make signoff` of one commit stands behind every figure: build
C was made with the checkout moved up as the ECO script was mended, so a
clean build of eaad1a2 or later repeats the flow but not these exact
databases. The rules of the kit's density deck on
layers that a level does not own (TopMetal2 at the top; Metal5, TopMetal1
and TopMetal2 at the tile) are pending rows of the density variants. Scan
capture is not simulated, and results repeat on this machine, not shown
across machines. Build C's tile fill predates the fill stage's keep-out
around the port pins (3e44e25); build D's tile is filled with it (930 port
pin shapes kept clear).
The Liberty views of both levels give each input one setup and one hold
value at an ideal edge, so a slow edge at a pin is charged only by flat
timing and, inside the top, by the last ECO pass (Integration Notes,
section 1.2).
`make signoff` takes five to eight hours here: the
tile's flow took 1 h 25 min in the build of 89a9ef9 with the machine nearly
idle and 3 h 48 min in build A on a loaded one; the top's flow, from
synthesis to its views, took 34 minutes to detailed routing and about two
hours for its ECO passes and fill in build C, its diodes passes, fill
and views half an hour more when they were run again, and its last pass,
fill and views 20 minutes. The RTL was frozen at commit
ee1e2b4 and changed again at f6aafa3, a1e6cb9, c88e556 and 89c7dbe.

## Use

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, SymbiYosys with yices, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the CI test command: the model self-test, then side by side the sign-off checks lock, design, bench, mutants and coverage, and the tile through placement, `signoff --early` on both levels and the floorplan check, the self-test of the strict antenna check, `make unit-top`, `make unit-tile` and `make formal` |
| `make unit-top` | the top's smoke bench in Verilator and in four-state Icarus, the accumulate pipeline's bench, and the SRAM pin checker of the BIST run with the two broken copies of the RTL that it must catch (`tests/unit/top`) |
| `make unit-tile` | the tile's own bench at reuse buffer sizes 4, 5, 8 and 16, with the full-rate runs that count each read port's read cycles at every size, and a broken copy of the read port (one credit counted as in flight out of reset) that the full-rate run must catch (`tests/unit/tile`) |
| `make formal` | the proof by k-induction that the drain's outputs equal those of its shifting queue form, and a broken copy that the same harness must fail on (`tests/formal`) |
| `make cases` | regenerates tests/cases from the reference model |
| `make place` | both levels through placement |
| `make -C flow judge` | placement repair, a global routing trial and the placement pictures |
| `make -C flow routed-images` | the pictures of both final layouts in runs/ |
| `make handoff` | both levels to GDS (a finished flow stage, ECO pass or view is not run again), then `make handoff-views`: GDS, LEF, Liberty at three corners, netlists, SPEF at three RC corners, stand-alone SDC for each mode, the scan chain description, the tile pin-pair report and a manifest in build/handoff |
| `make handoff-views` | the hand-off views from the final databases as they stand, without a rebuild |
| `make signoff` | a clean rebuild: the tile with its fill stage and views, then the top's flow with its fill stage beside the tile's whole sign-off run, the top's whole sign-off run, and side by side the hand-off views, the own checks, the density runs and figures and the timing with the fill grounded (about eight hours here; the tile's flow took 3 h 48 min in clean build A) |
| `make -C flow tile-fill`, `top-fill` | a level's fill stage on its routed database, then its finish stage and GDS (run again only after a new last pass) |
| `make density-runs`, `make density-figures` | sign-off's density variants of both levels (`signoff/*_density.toml`) and the density of every layer as figures, in build/density |
| `make fill-timing` | sign-off's timing checks and flat timing with every fill shape tied to ground, on copies of the final databases |
| `make drc-extra-top` | the kit's extra DRC rules on the top's filled GDS, in a run of their own on 14 cores |
| `make signoff-continue` | the same without the clean start: a `make signoff` that stopped goes on from the first flow stage or ECO pass that had not ended; each sign-off run starts again |
| `make layout-checks` | the project's own layout, diode, clock-gate, flat timing and strict antenna checks on the routed databases |
| `make antenna-strict-selftest` | the strict antenna check on generated layouts: a gate on a long wire without a diode, with a diode joined only through Metal4, with a ratio between 200 and 220, and with a diode beside it |
| `make sim-checks` | the four-state reset check, the scan shift simulation of every chain and the idle power ratio |

CI runs `.ci/run`, which installs the Debian packages it uses and calls
`make ci`. The build folder is `build/`.
