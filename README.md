# Hesdin-BP

Hesdin-BP is the cone-beam FDK voxel backprojector of an inspection CT
reconstruction chip, implemented as a hard macro on IHP SG13G2 at 133.33 MHz.
It updates an 8x8x16 voxel block one view at a time from a 64-bit AXI4-Stream
of projection windows and drains the finished block on a second stream. Four
instances of the hardened tile `bp_tile` do the backprojection, and the top
`hesdin_bp` holds the footprint feeder, eight footprint banks, four
accumulator banks, the read crossbar, the drain and an AXI4-Lite register
file. The function and interface are specified in `doc/specification.rst` and
`doc/interface.rst`.

<img src="runs/hesdin_bp_routed.png" width="480" alt="hesdin_bp after detailed routing">

*hesdin_bp on outline 3 after detailed routing: four tiles on the south
edge, three rows of banks above them and the top's cells as a density map
(runs/hesdin_bp_routed.png; the routed tile is runs/bp_tile_routed.png).*

## Status

The tile `bp_tile` is **signed off**: `signoff run signoff/bp_tile.toml`
ended with SIGNOFF PASS on its routed layout at commit 317d74c
(`runs/bp_tile_signoff.txt`). The top `hesdin_bp` is **not signed off**. Its
first full pass on outline 3 reached GDS with routing overflow left in, and
its whole sign-off run lists the misses below. RTL freeze is declared at
commit ee1e2b4 (Hesdin-BP Specification, section 11), and from then on an
RTL change needs a reason from a report, a review or a failing test.

The figures below come from these runs: the tile's fourth whole sign-off
run (commit 317d74c, build/signoff/bp_tile); the top's whole sign-off run on
the GDS of the first pass (commit 6fe6a6c, build/signoff/hesdin_bp); flat
timing on both final layouts (commit 22e46c2); the own layout and
simulation checks; and the CI script on a clean checkout (bench, mutants,
coverage). `runs/first_full_pass.rst` records the pass and `runs/runs.rst`
lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup | 7.5 ns, WNS >= 0 at sign-off | tile +0.124 ns in every mode; top -4.45 ns routed with the overflow (BIST enable into the banks), shift scan outputs -3.06 ns (end latch, since removed from the top's stitching) | tile sign-off, top sign-off |
| Hold, slow and fast | >= 0 | tile +0.030 ns; top -0.788 ns (a scan input between feeder and sequencer) | tile sign-off, top sign-off |
| Flat timing across the levels | no negative slack | setup -4.447 ns, -1.090 ns in capture on the test-bypass reset into 1,381 tile reset pins; hold -0.788 ns slow, -0.552 ns fast | own layout checks, section 3 |
| Skew across top and tiles | 0.6 ns | 1.182 ns slow, 0.717 ns fast (the top's tree) | own layout checks, section 3 |
| Tile utilization | 58% | 59.45% routed (56% to 60% accepted) | own layout checks |
| Tile channels | at most 12 um | 11.84 um | own layout checks on the routed top |
| Tile pin pairs at equal offsets | every pair | 81 of 81 in the LEF, 243 of 243 nets at the top | own layout checks on the routed top |
| Hold buffers | under 8% of cell area | tile 0.37%, top 4.73% | own layout checks on both routed levels |
| Clock gates with test enable on `scan_en` | every gate | 77 in the tile, 52 in the top, none inferred | own layout checks, section 6 |
| Global routing overflow | 0 | tile 0; top about 7,300, mostly over the banks | first full pass |
| DRC, LVS, antenna | clean | tile clean; top antenna pass, LVS fails on two routing shorts and a wire over the tile's Metal4 edge, top DRC not finished after 5 h | tile sign-off, top sign-off |
| Tile cells | 17,000 planned | 26,543 synthesized with REUSE_ENTRIES = 4 | tile sign-off |
| Sustained update rate | at least 2.5 per cycle | 3.132 (10,462 cycles for 32 views, drain 512 cycles) | tile and top sign-off bench |
| Bench against the model | every run passes | 15 of 15 items | top sign-off |
| Coverage | 90% of lines and branches | 99.83% of lines, 99.74% of branches | top sign-off |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | top 24 of 30 (miss), 18 of 20; tile pass | top and tile sign-off |
| Static IR drop | 1.5% per level | pass at both levels | tile and top sign-off |
| Idle to full-load power | at most 15% | 3.84% (idle 7.11 mW, load 185.3 mW standard cells, typical corner, final netlists and parasitics) | own simulation checks |

## Closed and open

Closed:

- Specification, interface and design review documents, with every review
  finding's covering test or run named in `doc/design_review.rst`.
- Full RTL of both levels, frozen at commit ee1e2b4, the testbench with
  coverage in CI, and unit benches.
- The tile: flow from synthesis to GDS with scan stitching, clock tree,
  routing, antenna repair, fill, a scripted timing and electrical ECO on the
  routed database and hand-off views written one corner a session.
  SIGNOFF PASS.
- The top: flow to GDS and a whole sign-off run, with every miss in
  `signoff/pending`.
- The project's own checks: tile utilization, channel width, tile pin
  pairs, hold buffers, clock gates and flat timing with skew
  (`make layout-checks`); four-state reset, scan shift and idle power
  (`make sim-checks`).

Open, with the misses in `signoff/pending`:

- The top's whole sign-off run had not finished its DRC after 5 hours, so
  the top's DRC, levels and record checks are not judged yet.
- The top overflows in global routing over its bank rows (about 7,300 on
  outline 3), its detailed routing leaves 1,606 violations, and the
  detoured nets miss slew, capacitance and setup. The routing shorts also
  fail LVS. Floorplan trials with placement fences
  reached an overflow of 24 to 34 at global routing; they are not yet in
  the committed flow, and no record of them is committed.
- The top's tree gives a 1.18 ns clock spread against 0.6 ns, a clock
  buffer with fanout 16 and 40 clock pins over the 150 ps slew at the
  typical corner. `post_cts.tcl` now splits clock buffer fanout over 8; it
  has not run in a top layout yet.
- The top's new scan stitching (no latch at the chain ends, tail flops
  behind the tile chains) has not run in a top layout yet.
- Flat timing misses in capture on the test-bypass reset into the tiles.
- 24 of 30 top mutants are caught against a bar of 26. The six survivors
  are argued in `runs/bench_mutants_coverage.rst`.
- The SRAM pin checks of finding R6 run in `tests/unit/top`, outside
  sign-off and CI. Scan capture and slow-corner power were not simulated.
- The locked limits give cells = 34000 (tile) and 26000 (top), twice the
  plan's estimates; they are used as locked.

## Use

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the CI test command: model self-test, sign-off checks lock, design, bench, mutants and coverage, the tile through placement, `signoff --early` on both levels and the floorplan check |
| `make cases` | regenerates tests/cases from the reference model |
| `make place` | both levels through placement |
| `make -C flow judge` | placement repair, a global routing trial and the layout pictures |
| `make handoff` | both levels to GDS and the hand-off views in build/handoff (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, scan chain files) |
| `make signoff` | a clean rebuild of every level, `signoff run` at both levels and the project's own checks |
| `make layout-checks` | the project's own layout, clock-gate and flat timing checks on the routed databases |
| `make sim-checks` | the four-state reset check, the scan shift simulation of every chain and the idle power ratio |

CI runs `.ci/run`, which installs the Debian packages it uses and calls
`make ci`. The build folder is `build/`.
