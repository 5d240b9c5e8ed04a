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

<img src="runs/hesdin_bp_routed.png" width="480" alt="hesdin_bp after detailed routing and its ECO">

*hesdin_bp on outline 4 after detailed routing and its ECO: four tiles on
the south edge, three rows of banks above them and the top's cells as a
density map (runs/hesdin_bp_routed.png; the routed tile is
runs/bp_tile_routed.png).*

## Status

The tile `bp_tile` is **signed off**: `signoff run signoff/bp_tile.toml`
ended with SIGNOFF PASS on its routed layout at commit 317d74c
(`runs/bp_tile_signoff.txt`). The top `hesdin_bp` is **not signed off**. Its
second layout, on outline 4 with placement fences, routes without overflow
or routing violations and passes LVS, and its whole sign-off run lists the
misses below, all on the BIST bus, the port skew at `clk` and the
electrical limits. RTL freeze is declared at commit ee1e2b4 (Hesdin-BP
Specification, section 11), and from then on an RTL change needs a reason
from a report, a review or a failing test.

The figures below come from these runs: the tile's fourth whole sign-off
run (commit 317d74c); the top's whole sign-off run on its second layout
after the ECO (flow of commit 3aa7fb2, run at commit 10bc994 from a
separate checkout, `runs/top_second_pass.rst`, section 5); flat timing
and the own checks on those layouts (`make own-checks` at commit
10bc994); and a CI trial on a clean checkout of commit 3aa7fb2 (26.8
minutes). `runs/runs.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup | 7.5 ns, WNS >= 0 at sign-off | tile +0.124 ns in every mode; top -4.574 ns on the BIST bus (1,107 endpoints), -1.318 ns at the typical corner | tile sign-off, top second pass |
| Hold, slow and fast | >= 0 | tile +0.030 ns; top +0.003 ns | tile sign-off, top second pass |
| Recovery in capture | >= 0 | top -0.557 ns from `rst_n` to the read crossbar's arbiters | top second pass |
| Flat timing across the levels | no negative slack | setup -4.568 ns (BIST bus); hold +0.052 ns slow, +0.003 ns fast | own checks, top second pass |
| Skew across top and tiles | 0.6 ns | 1.453 ns slow, 0.692 ns fast (the top's tree, arrivals 4.33 to 5.66 ns against 4.21 to 5.17 ns in the tiles) | own checks, top second pass |
| Port skew at `clk` | 0.5 ns | 0.794 ns at the feeder's sample registers | top second pass |
| Clock slew | 150 ps at the typical corner | pass at both levels | tile sign-off, top second pass |
| Tile utilization | 58% | 59.45% routed (56% to 60% accepted) | own checks |
| Tile channels | at most 12 um | 11.84 um | own checks on the routed top |
| Tile pin pairs at equal offsets | every pair | pass | own checks on the routed top |
| Hold buffers | under 8% of cell area | tile 0.37%, top 6.71% | own checks on both routed levels |
| Clock gates with test enable on `scan_en` | every gate | 77 in the tile, 52 in the top, none inferred | own checks |
| Global routing overflow | 0 | tile 0, top 0 | tile flow, top second pass |
| Routing, DRC, LVS, antenna | clean | tile clean; top routing, LVS, antenna and the kit's main DRC rules pass (extra rules and density not run, see the Open list) | tile sign-off, top second pass |
| Slew and capacitance | Liberty limits | tile pass; top 388 pins over slew (worst 2.659 ns at a BIST pin against 0.595) and 30 over capacitance | tile sign-off, top second pass |
| Tile cells | 17,000 planned | 26,543 synthesized with REUSE_ENTRIES = 4 | tile sign-off |
| Sustained update rate | at least 2.5 per cycle | 3.132 (10,462 cycles for 32 views, drain 512 cycles) | top sign-off bench |
| Bench against the model | every run passes | 15 of 15 items | top second pass |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | top second pass |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | top 27 of 30 with the clock-gate pin bench (24 by the main bench alone, which a release counts), 19 of 20; tile pass | top second pass, CI trial |
| Static IR drop | 1.5% per level | pass at both levels | tile sign-off, top second pass |
| Idle to full-load power | at most 15% | 3.84% on the first-pass netlists (idle 7.11 mW, load 185.3 mW standard cells, typical corner) | own simulation checks |

## Closed and open

Closed:

- Specification, interface and design review documents, with every review
  finding's covering test or run named in `doc/design_review.rst`.
- Full RTL of both levels, frozen at commit ee1e2b4, the testbench with
  coverage in CI, a second bench with checkers at the clock-gate pins for
  the mutants, and unit benches.
- The tile: flow from synthesis to GDS with scan stitching, clock tree,
  routing, antenna repair, fill, a scripted timing and electrical ECO on the
  routed database and hand-off views written one corner a session.
  SIGNOFF PASS.
- The top: outline 4 with placement fences (global routing overflow 0,
  `runs/top_congestion.rst`), clock gates placed at their loads and
  repeaters on long clock wires, the tile's scripted ECO (`make -C flow
  top-eco`), routing and LVS clean, and a whole sign-off run with every
  miss in `signoff/pending`.
- The project's own checks: tile utilization, channel width, tile pin
  pairs, hold buffers, clock gates and flat timing with skew
  (`make layout-checks`); four-state reset, scan shift and idle power
  (`make sim-checks`).

Open, with the misses in `signoff/pending`:

- The BIST bus runs combinationally from the north ports to the BIST pins
  of all 24 SRAM ports, with half the period outside the block by the
  specification's limits. It misses setup by 4.57 ns and the slew limit at
  the bank pins, and needs a register stage, which is an RTL change after
  the freeze and changes the BIST latency of the interface. The BIST
  read-back into `bist_dout` is next behind it.
- The top's tree gives a clock spread of 1.45 ns at the slow corner
  against 0.6 ns across top and tiles, and 0.79 ns of port skew at `clk`.
- Recovery from `rst_n` in capture mode misses by 0.56 ns.
- DRC of the top runs the kit's main rules only (`extra_rules = false` in
  `signoff/hesdin_bp.toml`, as a release does above 10,000 cells): on the
  first top two extra decks ran over eight hours without finishing.
- The idle power ratio and the scan shift simulation of the top were last
  recorded on the first-pass netlists. On the second layout `make
  own-checks` finished the layout checks, the four-state reset check and
  the tile's scan shift; the top's scan shift and the idle power ratio had
  not ended when that run was cut off, so they are not recorded for it
  (`runs/top_second_pass.rst`, section 5).
- The whole sign-off run of the second layout ended SIGNOFF FAIL: besides
  the open slack, clocks and electrical checks, routing and LVS failed
  only because their pending rows no longer matched a miss. The rows were
  removed, and a run of routing and clocks alone with the new pending file
  passed routing; LVS was not run again.
- The mutants of the top reach the bar only with the second bench, which
  a release does not count (24 of 30 by the main bench). Survivors 11, 24
  and 28 change nothing visible at a port or cell pin within the
  specified reset length (`runs/bench_mutants_coverage.rst`).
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
| `make -C flow judge` | placement repair, a global routing trial and the placement pictures |
| `make -C flow routed-images` | the pictures of both final layouts in runs/ |
| `make handoff` | both levels to GDS and the hand-off views in build/handoff (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, scan chain files) |
| `make signoff` | a clean rebuild of every level, `signoff run` at both levels and the project's own checks |
| `make layout-checks` | the project's own layout, clock-gate and flat timing checks on the routed databases |
| `make sim-checks` | the four-state reset check, the scan shift simulation of every chain and the idle power ratio |

CI runs `.ci/run`, which installs the Debian packages it uses and calls
`make ci`. The build folder is `build/`.
