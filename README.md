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

The design is **not signed off**, and RTL freeze is not declared. This is
the first full pass on outline 3 (tile 1,060 x 975 um, die 4,330 x
1,845 um, Hesdin-BP Specification, section 11). The tile went through the
whole flow to GDS, a timing ECO and a whole sign-off run. The top went
through its clock tree, global routing with overflow left in, detailed
routing (1,606 violations left by the router after its antenna rounds),
fill and GDS; its whole sign-off run was started on that GDS, and the
checks that had finished at commit time are reported (build/signoff/hesdin_bp,
run record First Full Pass, section 6).

The figures below come from these runs, all on the RTL of commit 2dac406
unless stated: the CI script on a clean checkout of commit 2dac406 (bench,
mutants, coverage, early checks); the tile flow with the ECO of
`flow/scripts/eco_timing.tcl` and `signoff run signoff/bp_tile.toml`
(build/signoff/bp_tile, the third run of the pass); and the top's flow
logs. `runs/first_full_pass.rst` records the pass and `runs/runs.rst`
lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup | 7.5 ns, WNS >= 0 at sign-off | tile: functional and capture setup met; shift misses -1.12 ns at the scan outputs (lockup latch at each chain end); top: -0.09 ns after its tree, -4.45 ns routed with the overflow (sign-off, BIST enable into the banks) | tile sign-off, top sign-off (partial) |
| Hold, slow and fast | >= 0 | tile +0.029 ns (sign-off after the ECO); top -0.788 ns routed (sign-off, a scan input between feeder and sequencer) | tile sign-off, top sign-off (partial) |
| Tile utilization | 58% | 59.45% routed (56% to 60% accepted) | own layout checks |
| Tile channels | at most 12 um | 11.84 um | own layout checks on the routed top |
| Tile pin pairs at equal offsets | every pair | 81 of 81 in the LEF, 243 of 243 nets at the top | own layout checks on the routed top |
| Hold buffers | under 8% of cell area | tile 0.37%, top 4.73% | own layout checks on both routed levels |
| Skew across top and tiles | 0.6 ns | 2.07 ns (estimate without the top's parasitics) | own layout checks |
| Global routing overflow | 0 | tile 0; top about 7,300, mostly over the banks | first full pass |
| Tile DRC, LVS, antenna | clean | clean (sign-off) | tile sign-off |
| Top antenna, equivalence, gate-level simulation | pass | pass; top DRC and LVS not finished | top sign-off (partial) |
| Tile cells | 17,000 planned | 26,543 synthesized with REUSE_ENTRIES = 4 | tile flow |
| Sustained update rate | at least 2.5 per cycle | 3.132 (10,462 cycles for 32 views, drain 512 cycles) | CI trial |
| Bench against the model | every run passes | 11 of 11 runs pass | CI trial |
| Coverage | 90% of lines and branches | 99.83% of lines, 99.74% of branches | CI trial |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | 24 of 30 (miss), 18 of 20 | CI trial |
| Static IR drop | 1.5% per level | tile passes its sign-off check; top not run | tile sign-off |
| Idle to full-load power | at most 15% | 3.84% (idle 7.11 mW, load 185.3 mW standard cells, typical corner, final netlists and parasitics) | own simulation checks |

## Closed and open

Closed:

- Specification, interface and design review documents, the reference
  model and generated cases.
- Full RTL of both levels, the testbench with coverage in CI (99.83% of
  lines, 99.74% of branches), and unit benches.
- The tile's flow from synthesis to GDS with scan stitching, clock tree,
  routing, antenna repair, fill, a scripted timing ECO on the routed
  database and hand-off views written one corner a session. Its DRC, LVS,
  antenna, equivalence, crossings, grid, IR drop, bench and coverage
  checks pass in sign-off.
- The project's own layout checks (`make layout-checks`): tile
  utilization, channel width, tile pin pairs, hold buffers and flat timing
  with skew.

Open, with the misses in `signoff/pending`:

- Each scan chain ends on a lockup latch, so the scan outputs miss their
  half-period budget in shift mode by 1.12 ns. The latches belong at the
  chain starts, which needs new scan stitching and layouts at both levels.
- One tile pin (`u_broadcast_feed.west_q[48]`) drives 304.3 fF against a
  300 fF limit at sign-off's maximum RC.
- The top overflows in global routing over its bank rows (about 7,300 on
  outline 3), and its detailed routing leaves 1,606 violations. Its GDS
  exists, but its whole sign-off run and its hand-off views are not done.
- Flat timing stops on the final netlists at four unread inputs without
  parasitics. The scan shift simulation (all eight chains of the final
  netlists), the four-state reset simulation (RTL) and the idle power
  ratio pass (`make sim-checks`, runs/own_simulation_checks.rst); scan
  capture and the slow-corner power ratio were not run.
- 24 of 30 mutants are caught against a bar of 26. The six survivors
  are argued in `runs/bench_mutants_coverage.rst`.
- RTL freeze waits for the top's routing result, because the routing
  overflow may call for changes to the feeder's writes or the BIST bus.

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
| `make layout-checks` | the project's own layout and flat timing checks on the routed databases |
| `make sim-checks` | the four-state reset check, the scan shift simulation of every chain and the idle power ratio |

CI runs `.ci/run`, which installs the Debian packages it uses and calls
`make ci`. The build folder is `build/`.
