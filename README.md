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

<img src="runs/hesdin_bp_routed.png" width="480" alt="hesdin_bp third layout after detailed routing and its ECO">

*hesdin_bp's third layout on outline 4 after detailed routing and its ECO: four tiles on
the south edge, three rows of banks above them and the top's cells as a
density map (runs/hesdin_bp_routed.png; the routed tile is
runs/bp_tile_routed.png).*

## Status

The tile `bp_tile` is **signed off**. It was rebuilt on the current build
machine from the unchanged RTL and flow; its whole sign-off run passed
every check but `record` (wire length 2.2% over the earlier machine's),
and a second whole run with `--record` wrote its new figures
(`runs/top_third_pass.rst`, section 3; SIGNOFF PASS, `runs/bp_tile_signoff.txt`). The top
`hesdin_bp` is **not signed off**. Its third layout, after the BIST bus
was registered at the ports (commit 611c2b5, a change after the RTL
freeze for the reason in Hesdin-BP Specification, section 11), routes
without overflow or violations, passes LVS, DRC (the kit's main rules),
antenna, IR drop, gate-level simulation and the bench, and leaves open
setup on the BIST read-back, one hold path, port skew and the electrical
limits, listed in `signoff/pending`. RTL freeze is declared at commit
ee1e2b4 (Hesdin-BP Specification, section 11).

The figures below come from these runs: the rebuilt tile's whole
sign-off runs and the top's whole sign-off run on its third layout after
the ECO (flow and RTL of commit 611c2b5, run from a separate checkout of
that commit; `runs/top_third_pass.rst`, sections 3 to 5); the project's
own checks on those layouts (`make -k layout-checks reset-x scan-tile`
at commit 9195de0, and `make -k scan-top idle-power`, whose scan shift passed through all eight chains and whose idle power ratio had not ended when these figures were committed); and CI trials on
clean checkouts (commits 005331d and 611c2b5, 29.3 minutes each; commit b6a8f80, 27.6 minutes).
`runs/runs.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup | 7.5 ns, WNS >= 0 at sign-off | tile +0.136 ns in every mode; top -1.514 ns on the BIST read-back (134 endpoints), typical corner passes | tile sign-off, top third pass |
| Hold, slow and fast | >= 0 | tile +0.049 ns; top -0.154 ns fast, -0.026 ns slow, from `fp_tvalid` into `feeder_enable` (one or two endpoints) | tile sign-off, top third pass |
| Recovery in capture | >= 0 | pass | top third pass |
| Flat timing across the levels | no negative slack | setup -1.514 ns slow; hold +0.060 ns slow, -0.113 ns fast | own checks, top third pass |
| Skew across top and tiles | 0.6 ns | 2.160 ns slow, 0.914 ns fast (top arrivals 3.89 to 6.06 ns, tiles 4.51 to 5.21 ns) | own checks, top third pass |
| Port skew at `clk` | 0.5 ns | 1.308 ns slow, 0.743 ns typical, 0.526 ns fast; 0.948, 0.514 and pass in a trial with the opt-in port step | top third pass, sections 5 and 6 |
| Clock slew | 150 ps at the typical corner | pass at both levels | tile sign-off, top third pass |
| Tile utilization | 58% | 59.19% routed (56% to 60% accepted) | own checks |
| Tile channels | at most 12 um | 11.84 um | own checks on the routed top |
| Tile pin pairs at equal offsets | every pair | pass | own checks on the routed top |
| Hold buffers | under 8% of cell area | tile 0.45%, top 6.71% | own checks on both routed levels |
| Clock gates with test enable on `scan_en` | every gate | 77 in the tile, 52 in the top, none inferred | own checks |
| Global routing overflow | 0 | tile 0, top 0 | tile flow, top third pass |
| Routing, DRC, LVS, antenna | clean | tile clean; top routing, LVS, antenna and the kit's main DRC rules pass (extra rules and density not run) | tile sign-off, top third pass |
| Slew and capacitance | Liberty limits | tile pass; top 454 pins over slew (worst 2.598 ns at a BIST pin against 0.595) and 19 over capacitance | tile sign-off, top third pass |
| Tile cells | 17,000 planned | 26,543 synthesized with REUSE_ENTRIES = 4 | tile sign-off |
| Sustained update rate | at least 2.5 per cycle | 3.132 (10,462 cycles for 32 views, drain 512 cycles) | top sign-off bench |
| Bench against the model | every run passes | 15 of 15 items | top third pass |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | top third pass |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | top 27 of 30 with the clock-gate pin bench (24 by the main bench alone, which a release counts); tile pass | top third pass |
| Static IR drop | 1.5% per level | pass at both levels | tile sign-off, top third pass |
| Idle to full-load power | at most 15% | 3.84% on the first-pass netlists (idle 7.11 mW, load 185.3 mW standard cells, typical corner); not yet measured on the third layout | own simulation checks |

## Closed and open

Closed:

- Specification, interface and design review documents, with every review
  finding's covering test or run named in `doc/design_review.rst`.
- Full RTL of both levels, frozen at commit ee1e2b4, with one change since
  for a sign-off report (the BIST input stage and read-back columns,
  commit 611c2b5); the testbench with coverage in CI, a second bench with
  checkers at the clock-gate pins for the mutants, and unit benches.
- The tile: flow from synthesis to GDS with scan stitching, clock tree,
  routing, antenna repair, fill, a scripted timing and electrical ECO on the
  routed database and hand-off views written one corner a session.
  SIGNOFF PASS.
- The top: outline 4 with placement fences (global routing overflow 0),
  clock gates placed at their loads, the scripted ECO (`make -C flow
  top-eco`), routing, LVS, DRC (main rules) and antenna clean, and a whole
  sign-off run with every miss in `signoff/pending`.
- The project's own checks: tile utilization, channel width, tile pin
  pairs, hold buffers, clock gates and flat timing with skew
  (`make layout-checks`); four-state reset, scan shift and idle power
  (`make sim-checks`).

Open, with the misses in `signoff/pending`:

- The BIST read-back from the select registers to the column registers
  misses setup by 1.51 ns, and the BIST bus into the banks misses the
  slew limit, both through `buf_1` cells on long wires: the ECO's
  electrical repair sizes the nets that it creates on wire-load
  estimates (`runs/top_third_pass.rst`, section 5).
- Hold from `fp_tvalid` into `feeder_enable` misses by 0.154 ns at the
  fast corner; the flow's hold repair stops on it.
- Port skew at `clk` (1.31 ns slow) and the clock spread across top and
  tiles (2.16 ns slow against 0.6 ns). The feeder's root gate drives a
  long wire with 1.5 ns of slew. An opt-in step, `port_balance.tcl`,
  brought port skew to 0.95 ns in a trial that has not been through the
  ECO and sign-off; no configuration sets it yet.
- The repeater step of `flow/scripts/post_cts.tcl` has never inserted a
  repeater (it looks buffers up by a name that `insert_buffer` changes);
  only its group buffers stand in every layout so far.
- The whole top run failed `levels` because the tile's report it read was
  the rebuilt tile's first run, which failed `record` alone. After the tile's `--record` run, `signoff run --only levels` passed.
- DRC of the top runs the kit's main rules only (`extra_rules = false` in
  `signoff/hesdin_bp.toml`, as a release does above 10,000 cells): on the
  first top two extra decks ran over eight hours without finishing.
- The mutants of the top reach the bar only with the second bench, which
  a release does not count (24 of 30 by the main bench). Survivors 11, 24
  and 28 change nothing visible at a port or cell pin within the
  specified reset length (`runs/bench_mutants_coverage.rst`).
- The SRAM pin checks of finding R6 run in `tests/unit/top`, outside
  sign-off and CI. Scan capture and slow-corner power were not simulated.
- The top's hand-off views were written by the flow but `make handoff`
  was not run on this layout.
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
