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

*The top of build D after routing, its ECO and its fill stage, SIGNOFF
PASS in its whole run with `--record`: four tiles on the south
edge, three rows of banks above them and the top's cells as a density map
(runs/hesdin_bp_routed.png; the tile: runs/bp_tile_routed.png).*

## Results

Four builds stand behind the figures below, and each row names its own.
The databases of builds A to C are gone: the machine that held them was
replaced.

- **Build D**, of the current RTL and flow: the steps of `make signoff`
  from an empty build folder. The tile's flow ran with the checkout at
  d7cfcd8 to a33d2ec, the top's flow from 6492946, and the top's last
  ECO passes, fill, views, whole sign-off runs and own checks at 5d7f04d
  to 3b221ff; no commit in between changes a file that the flow reads
  (run record Clean Build D). The top's figures come from it.
- **Build C**, of the current RTL before the SRAM input diodes and the
  Metal5 fill over the SRAMs: the top's release run at eaad1a2 (run
  record Reset Clear Through D, section 18).
- **Clean build A**: `make signoff` from a clean checkout of commit
  4a5e69f, the tile then filled at commit 712ef1d (run record Fill
  Stage). The tile's release-run figures come from it; build D's tile is
  the same layout with its fill kept off the port pins.
- **Earlier clean build** (E): `make signoff` from a clean checkout of
  commit 61a6d04, continued up to d021e60, of the RTL before f6aafa3
  (run record Rebuild on the Current Machine). The tile's density trial
  in the kit's full deck comes from it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup | 7.5 ns, WNS >= 0 at sign-off | tile +0.269 ns with fill (+0.268871); top +0.057 ns with fill (+0.05731), func and capture; every mode and corner met | whole runs, D (the tile's the same as in A and C) |
| Hold, slow, typical and fast | >= 0 | tile +0.225 ns slow, +0.098 ns typical, +0.031 ns fast with fill; top +0.024 ns slow, +0.106 ns typical, +0.009 ns fast (+0.009144) with fill | tile: release run, A (build D's whole run the same); top: whole run, D |
| Timing with every fill shape grounded (the fill's largest load; sign-off's extraction leaves fill out) | setup at slow and hold at fast >= 0 | tile setup +0.136 ns, hold +0.032 ns fast, slew and capacitance pass; top **setup -0.0309 ns** at slow func and capture (a listed miss: 6 endpoints from `u_bist_access.bist_active` into `u_read_crossbar.g_queue[7]`, +0.0573 ns without the fill) and **slew 2.603 ns against 2.507 ns** at `place7877/A`, hold +0.026 ns fast; flat timing setup -0.031 ns slow | `make fill-timing`, D |
| Density, kit's rules on the level's own layers | Activ 35-55%, GatPoly >= 15%, Metal1-5 35-60%, TopMetal1 25-70%, 800 um windows | tile after fill: Activ 41.58%, GatPoly 24.73%, Metal1 41.49%, Metal2 37.47%, Metal3 37.93%, Metal4 38.66%, windows 32.2% to 42.1%; in the kit's density deck (with its main and extra rules) only the rules on the top's and the chip's layers fail, each a pending row: verdict OPEN (`runs/bp_tile_density.txt`, A; `runs/bp_tile_density_build_d.txt`, D); top after fill (412,728 fill shapes, Metal5 over the SRAMs): Activ 40.77%, GatPoly 26.66%, Metal1 41.51%, Metal2 36.54%, Metal3 36.24%, Metal4 39.36%, Metal5 37.56% (windows 29.72% to 44.25%), TopMetal1 31.85%, every own layer within its bounds; in the density variant only TopMetal2, the chip's layer, fails, a pending row: verdict OPEN (`runs/hesdin_bp_density.txt`) | density figures and variants, D |
| Flat timing across the levels, clear-to-output arcs held | no negative slack; no clear-arc path to a port or the other domain | setup +0.106 ns at slow func and capture, +2.162 ns fast; every mode and corner met; hold +0.024 ns slow, +0.009 ns fast; no clear-arc path to a port or the other domain in any mode or corner | own check, D |
| Skew across top and tiles | 0.6 ns | **0.674 ns slow** (a listed miss: the footprint feeder's gated branch at 3.509 ns, the accumulate pipelines at 2.835 ns), 0.417 ns fast | own check, D |
| Mean clock insertion at the slow corner | below the third layout's 4.46 ns | 2.937 ns | top whole run, D |
| Port skew at `clk` | 0.5 ns (1.2 ns in shift) | 0.405 ns slow, 0.336 ns typical, 0.285 ns fast; `axil_clk` 0.025 ns | top whole run, D |
| Clock slew | 150 ps at the typical corner | tile 73.4 ps (release run, A), top 137.6 ps (whole run, D) | as named |
| Flow against sign-off | within 50 ps, same pins | within 8 ps at the tile and 2 ps at the top, pin lists agree | `make correlation`, D |
| Tile utilization, channels, pin pairs | 58%, at most 12 um, every pair | 59.44%, 11.84 um, 324 pairs on Metal3 | own checks, D |
| Hold buffers | under 8% of cell area | tile 0.48%, top 4.16% | own check, D |
| Antenna diodes at the tiles' boundary and the SRAM inputs; stricter antenna deck | every gate; ratio 200 (220 may stand) | tile 151 of 151, top 481 of 481 gates and 3,648 of 3,648 SRAM inputs; strict deck passes on the top's final GDS (no SRAM input marked; 2 gates standing at 201.1) | own checks, D |
| Clock gates with test enable | every gate | 77 in the tile, 52 in the top | own check, D |
| Routing, DRC, LVS, antenna | clean | tile with fill: SIGNOFF PASS at the release bars, 29 checks (`runs/bp_tile_signoff.txt`, A), and in build D's whole run (`runs/bp_tile_signoff_build_d.txt`); top with fill: SIGNOFF PASS in its whole runs, 30 checks with `--record` and 31 with record 22 of 22 after it (`runs/hesdin_bp_signoff_build_d.txt`; the kit's extra rules not run, below) | tile: A and D; top: whole run, D |
| Die area | 8,102,160 um2 (top), 1,033,500 um2 (tile) | both at their goals | whole runs |
| Sustained update rate | at least 2.5 per cycle | 3.132 (10,462 cycles for 32 views) | top sign-off bench |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.75% of branches | top whole run, D |
| Mutants | 26 of 30, 14 of 20 in control logic; a release counts the main bench | tile 90.0% and 90.0% in control logic by the main bench (release run, A); top 28 of 30 (93.3%) and 19 of 20 in control logic with both benches (whole run, D), **25 of 30** (83.3%) and 18 of 20 in control logic by the main bench in the release draw (a listed miss) | tile: release run, A; top: whole run, D, and release run, C |
| Static IR drop | 1.5% per level | tile 0.044% with fill (whole run, D), top 0.061% with fill (whole run, D) | as named |
| Idle to full-load power | at most 15% | 2.37% at the typical corner | own check, D |
| Scan shift through every chain | every chain | 4 tile chains and 8 top chains pass | own check, D |
| CI time | about 20 minutes | 16 min 17 s at 8357373 beside a density run; 16 min 24 s at 6492946 beside the tile's flow, the top's flow and the tile's sign-off run, 15 min 33 s at a33d2ec beside the tile's flow; 8 min 48 s at 666821f beside a density run, 8 min 13 s at bd591f4 on an idle machine, 10 min 29 s at 707e009 beside a top ECO pass; 24.7 min at d2a1b3a beside two flow runs and two sign-off runs | CI trials on clean checkouts |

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

Build D stands behind the current RTL and flow. The flow gives every
SRAM signal input an antenna diode (clock inputs excepted) within the
BIST bus step after global routing, and the port diode check judges each
SRAM input by the metal joined to it before a driver or diode joins,
against 59% of the strict deck's limit; its misses go to the diodes
passes (run record Clean Build D, section 2). On a clean build of
d7cfcd8 the strict deck had marked `u_fbank4.u_macro/A_REN` at 221 on
Metal3 against 200 (220 may stand). The top fills Metal5 over the SRAMs,
which hold no Metal5 (section 4), and its drive steps take a slow net
below 0.05 ns of setup slack and a net into an SRAM input over nine
tenths of a slew or capacitance limit (section 5). CI runs the tile's
own bench, whose full-rate runs catch a read port that leaves reset with
one credit counted as in flight (section 3); the block's bench cannot,
since that port changes no result. No RTL changed.

In build D the tile's flow took 3 h 35 min and its whole sign-off run
gives SIGNOFF PASS (29 checks, record 21 of 21) with the figures of
builds A and C to the last digit: setup +0.268871 ns, hold +0.031335 ns,
power 25.078 mW (`runs/bp_tile_signoff_build_d.txt`). The top reached
detailed routing's end in 1 h 12 min with no violation and global
routing without overflow, with 3,648 SRAM diodes; its ECO passes ended
with no miss (setup +0.0591 ns, hold +0.0091 ns in ECO timing), the
port diode check passed before the second diodes pass, and the fill put
in 412,728 shapes (sections 7 and 9). The top's first whole run failed
on the record alone, which compared it with build C's figures: the cell
area is 3.9% larger, by the SRAM diodes, and 12 fewer endpoints are
excepted, a change not traced to its cause. The whole run with
`--record` at 3b221ff then gives SIGNOFF PASS, 30 checks: setup
+0.057 ns, hold +0.009 ns, crossings, routing, DRC, LVS, antenna and
electrical pass with the fill, power 147.29 mW, and a second whole run
compared with the new record gives SIGNOFF PASS with 31 checks, record
22 of 22 and the same figures (`runs/hesdin_bp_signoff_build_d.txt`;
sections 11 and 13).

The project's own checks on build D pass but one: the tile's
utilization, channels and pin pairs, hold buffers, port diodes (151 tile
inputs, 481 top gates, 3,648 SRAM inputs), clock gates, the four-state
reset check, the strict antenna deck on the final GDS (no SRAM input
marked, two top gates standing at 201.1), scan shift, idle power, the
flow's correlation with sign-off and the hand-off views pass; flat
timing passes setup and hold in every mode and corner (+0.106 ns and
+0.024 ns slow) and no clear-arc path reaches a port or the other
domain, but **misses on the clock arrival spread**: 0.674 ns at the slow
corner against 0.6 ns, from the footprint feeder's gated branch (latest
at `u_footprint_feeder.write_addr_q[0][29]`, 3.509 ns) to the accumulate
pipelines (2.835 ns); build C's layout gave 0.527 ns. The clock trim
passes moved the latest arrival from 3.562 to 3.509 ns only (a pending
row; section 12).

**The design is not signed off.** Flat timing misses on the clock
spread, the top's release run of this RTL fails on the main bench's
mutants, and build D ran with the checkout moved across commits that
change no file that the flow reads, so no `make signoff` of one commit
stands behind the figures.

Still open, each a listed miss or a run not made: the clock spread
above (pending row `own:hesdin_bp:flat_timing`); the top's release run
on build C at eaad1a2 fails on the main bench's mutants alone (25 of 30
against 26; the release pending row gives the survivors and the attempts
made; build D's whole run draws the same survivors with both benches,
and no release run was made on build D); the top's timing with every
fill shape grounded misses setup by 0.0309 ns on six endpoints from
`u_bist_access.bist_active` and the slew limit by 0.096 ns at
`place7877/A` (a pending row). The kit's extra DRC rules have not been
run on the filled top (`make drc-extra-top`). The rules of the kit's
density deck on layers that a level does not own (TopMetal2 at the top;
Metal5, TopMetal1 and TopMetal2 at the tile) are pending rows of the
density variants. Scan capture is not simulated, and results repeat on
this machine, not shown across machines.
The Liberty views of both levels give each input one setup and one hold
value at an ideal edge, so a slow edge at a pin is charged only by flat
timing and, inside the top, by the last ECO pass (Integration Notes,
section 1.2).
`make signoff` takes about ten hours here: in build D the tile's flow
took 3 h 35 min, and its whole sign-off run ran beside the top's flow,
which took 1 h 12 min to detailed routing's end, 3 h 10 min for its ECO
passes to `5_10_drive` and 1 h 4 min for the diodes and tile inputs
passes, fill and views; the top's whole sign-off run took 58 minutes,
and the own checks, density runs and timing with the fill grounded ran
for about two hours after it. The RTL was frozen at
commit ee1e2b4 and changed again at f6aafa3, a1e6cb9, c88e556 and
89c7dbe.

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
| `make signoff` | a clean rebuild: the tile with its fill stage and views, then the top's flow with its fill stage beside the tile's whole sign-off run, the top's whole sign-off run, and side by side the hand-off views, the own checks, the density runs and figures and the timing with the fill grounded (about ten hours here, build D) |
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
