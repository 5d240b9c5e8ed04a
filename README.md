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

<img src="runs/readme_top.png" width="480" alt="hesdin_bp after placement">

*hesdin_bp after placement: four tiles on the south edge, the SRAM strip
above them and the top's cells as a density map (runs/hesdin_bp_placed.png;
the tile is in runs/bp_tile_placed.png).*

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed on the recomputed floorplan; clock trees, routing, GDS and the
whole sign-off run are not done yet. The bench and mutants figures come from a run of the CI script on a clean
checkout of commit 5f9ad43. The placement figures come from
`make -C flow judge` with the RTL of commit 390ac94 (REUSE_ENTRIES was then
8) and the flow of commit 27bee73. `runs/runs.rst` lists every run.

The targets against what has been measured so far are given in the table
below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup | 7.5 ns, WNS >= 0 at sign-off | tile +0.20 ns, top +0.014 ns after placement and repair (ideal clocks) | placement, outline 2 |
| Placed WNS (trial-netlist goal) | no worse than -0.375 ns | met at both levels (top -0.187 ns before repair) | placement, outline 2 |
| Tile utilization | 58% | 53.1% at placement (core 1,006 x 1,021 um); 60.4% after a trial clock tree | placement, outline 2 |
| Tile channels | at most 12 um | 11.92 um | placement, outline 2 |
| Tile cells | 17,000 planned | 27,026 synthesized with REUSE_ENTRIES = 8; now set to 4 | synthesis, outline 2 |
| Top's own cells | 13,000 planned | 14,638 synthesized | synthesis, outline 2 |
| Global routing overflow | 0 | tile 0; top 10,790 (pin channel 1 too narrow) | placement, outline 2 |
| Sustained update rate | at least 2.5 per cycle | 3.132 (10,462 cycles for 32 views, drain 512 cycles) | bench and mutants |
| Bench against the model | every run passes | 11 of 11 runs pass, 5.6 s of simulation | bench and mutants |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 70% of 30 (miss), control bar met | bench and mutants |
| Skew, hold buffers, IR drop, idle power ratio | 0.6 ns, under 8%, 1.5% per level, 15% | not run (no clock tree or routing yet) | none |

## Closed and open

Closed:

- Specification, interface and design review documents.
- Bit-exact reference model and generated cases in tests/cases.
- Full RTL of both levels, with unit benches for the column setup, the
  tile and the top.
- Constraints by mode, the flow through placement for both levels with the
  project's own floorplan, pin, grid, macro and scan scripts, and the
  floorplan check script.

Open, with the misses in `signoff/pending`:

- The bench passes, and mutants are now in CI, but 9 of the 30 mutants of
  the default draw survive (`hesdin_bp:mutants:all`), each needing a
  better test.
- Coverage, gate-level simulation and the scan shift simulation are not
  run yet.
- The tile is 59% larger in cells than planned, mostly flip-flops, so the
  outline was recomputed (tile 1,010 x 1,025 um, die 4,130 x 1,650 um); see
  `runs/placement_outline.rst`.
- The top overflows in global routing (10,790), mostly over the banks and
  the tiles' north edges, because the 60 um pin channel between the tiles
  and the strip cannot carry the read-return and request buses.
- The tile's column setup has a path at -0.61 ns on global routes (a
  row-step select ahead of a 49-bit add), and `fp_tvalid` feeds the
  sequencer's counters with +0.014 ns to spare.
- Clock trees (a tile trial completed), routing, GDS, hand-off views, the
  whole sign-off run and the project's own post-layout scripts.

## Use

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the CI test command: model self-test, sign-off checks lock, design and bench, the tile through placement, `signoff --early` on both levels and the floorplan check |
| `make cases` | regenerates tests/cases from the reference model |
| `make place` | both levels through placement |
| `make -C flow judge` | placement repair, a global routing trial and the layout pictures |

CI runs `.ci/run`, which installs the Debian packages it uses and calls
`make ci`. The build folder is `build/`.
