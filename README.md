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

<img src="runs/hesdin_bp_routed.png" width="480" alt="hesdin_bp after routing and its ECO, clean build">

*hesdin_bp on outline 4 after routing and its ECO, from the clean build on
the current machine: four tiles on the south edge, three rows of banks
above them and the top's cells as a density map
(runs/hesdin_bp_routed.png). The routed tile is runs/bp_tile_routed.png.*

## Status

Both levels are **signed off** on a clean build, and every one of the
project's own checks passes on it. `make signoff` ran from a clean
checkout of commit 61a6d04 with an empty build folder. The checkout was
moved to commit fbbe5d5, which changes only the measurement of the
tile's clock insertion, before the top's tree stage, and to commit
23e22dc after the top's repair passes, for the ECO's diode pass and a
finish stage that keeps a signed-off GDS as it is. The build went on with
`make signoff-continue` and `make -C flow top-views`. The top's diode
pass then ran again at commit d021e60, which puts the diodes where the
router joins them early and at the SRAM pin that the stricter antenna
deck had marked (run record Rebuild on the Current Machine, sections 11
and 13). On the final databases:

- the tile's whole sign-off run with the release bars (`signoff run
  --release`) ended SIGNOFF PASS with 29 checks, setup +0.269 ns and hold
  +0.031 ns (`runs/bp_tile_signoff.txt`); the tile did not change after
  it;
- the top's whole sign-off run ended SIGNOFF PASS with 30 checks, setup
  +0.074 ns and hold +0.051 ns (`runs/hesdin_bp_signoff.txt`); with the
  release bars it fails only the mutants, where the main bench alone
  catches 25 of 30 (83.3% against 85%);
- flat timing across both levels passes in every mode and corner, with a
  clock spread of 0.515 ns at the slow corner against 0.6 ns;
- every gate that a tile output drives has its antenna diode joined no
  later than the tile's pin (482 of 482), and the stricter antenna deck
  passes on the top's GDS with no gate over its limit.

Of the specification's bars, the one that is not met is the release's
count of mutants by the main bench alone at the top: it catches 24 of 30
in the whole run's draw and 25 of 30 in the release run's, against 26.
The kit's density rules, which sign-off does not run, fail on the top,
since neither level has metal fill (see Open).

RTL freeze is declared at commit ee1e2b4.

**Release 1.0** is commit 8df4117, whose README first stated the results
of the clean build up to commit 23e22dc. At the release bars, `bp_tile`
gave SIGNOFF PASS and `hesdin_bp` SIGNOFF FAIL on mutants alone, with two
misses of the own checks (one diode joined late, and two gates inside
`u_fbank6` at 225.6 on the stricter deck). `make signoff` and `make
handoff` ran on that build. Commit d021e60 and the records after it close
those two misses on the same build; there has been no release since.

The figures below come from the clean build named above, its sign-off
runs and the project's own checks on its final databases (run record
Rebuild on the Current Machine, sections 5 to 13), and from CI trials on
clean checkouts. `runs/runs.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup | 7.5 ns, WNS >= 0 at sign-off | tile +0.269 ns, top +0.074 ns in func and capture; every mode and corner met | tile and top sign-off, clean build |
| Hold, slow, typical and fast | >= 0 | tile +0.225 ns slow, +0.098 ns typical, +0.031 ns fast; top +0.100 ns slow, +0.109 ns typical, +0.051 ns fast | tile and top sign-off, clean build |
| Flat timing across the levels | no negative slack | pass in every mode and corner: setup +0.048 ns slow, hold +0.100 ns slow and +0.051 ns fast; reset path into the tiles +0.286 ns in capture | own check, clean build |
| Skew across top and tiles | 0.6 ns | 0.515 ns slow (2.754 to 3.269 ns), 0.324 ns fast | own check, clean build |
| Mean clock insertion at the slow corner | below the third layout's 4.46 ns | 2.840 ns, the mean of the `clk` port registers (1.821 ns typical, 1.252 ns fast) | top sign-off, clean build |
| Port skew at `clk` | 0.5 ns (1.2 ns in shift) | 0.273 ns slow, 0.233 ns typical, 0.204 ns fast, the same in shift; `axil_clk` 0.022 ns | top sign-off, clean build |
| Clock slew | 150 ps at the typical corner | tile 73.4 ps, top 114.8 ps | tile and top sign-off, clean build |
| Flow against sign-off | within 50 ps, same pins | setup and hold within 8 ps at both levels, no slew or capacitance pin at either side; port skew, worst register and register count equal at both levels | top: the diode pass's last round against the whole run; tile: a report-only ECO pass on a copy of the final database (`runs/correlation_*.txt`) |
| Tile utilization | 58% | 59.44% routed (56% to 60% accepted) | own check, clean build |
| Tile channels | at most 12 um | 11.84 um | own check, clean build |
| Tile pin pairs at equal offsets | every pair | pass, 324 pairs on Metal3 | own check and hand-off views, clean build |
| Hold buffers | under 8% of cell area | tile 0.48%, top 4.67% | own check, clean build |
| Antenna diodes at the tiles' boundary | a diode for every tile input and every top gate that a tile drives | tile 151 of 151; top 482 of 482 (481 before the diode pass of commit d021e60) | own check, clean build |
| Antenna, stricter deck on the top's GDS | ratio 200, up to 220 may stand | pass, no gate over 200 (before the diode pass of commit d021e60: 2 gates at 225.6 inside `u_fbank6` on its pin `A_ADDR[7]`; on the seventh layout up to 1,709.7) | own check, clean build |
| Clock gates with test enable on `scan_en` | every gate | 77 in the tile, 52 in the top, none inferred | own check, clean build |
| Global routing overflow | 0 | tile 0, top 0 | flow, clean build |
| Routing, DRC, LVS, antenna (sign-off) | clean | tile clean (density fails without fill); top routing, LVS (11 of 11), antenna and the kit's main DRC rules (590 rules, no marker) pass; the kit's runner: 37 rule tables clean, extra rules stopped unfinished after 3 h 10 min, density fails without fill | tile and top sign-off, clean build; the kit's runner on the top |
| Slew and capacitance | Liberty limits | pass at both levels in every mode and corner | tile and top sign-off, clean build |
| Die area | 8,102,160 um2 (top), 1,033,500 um2 (tile) | both at their goals | tile and top sign-off, clean build |
| Tile cells | 17,000 planned | 26,543 synthesized with REUSE_ENTRIES = 4, 30,600 placed with buffers and diodes | tile sign-off, clean build |
| Sustained update rate | at least 2.5 per cycle | 3.132 (10,462 cycles for 32 views) | top sign-off bench |
| Bench against the model | every run passes | 15 of 15 items | top sign-off |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | top sign-off |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | top 27 of 30 and 19 of 20 with the clock-gate pin bench; **24 of 30** and 18 of 20 by the main bench alone (**25 of 30**, 83.3%, in the release run's draw), which a release counts; tile 27 of 30 and 18 of 20 by the main bench | top and tile sign-off, clean build |
| Static IR drop | 1.5% per level | tile 0.039% VSS, 0.034% VDD; top 0.071% VSS, 0.055% VDD | tile and top sign-off, clean build |
| Idle to full-load power | at most 15% | 2.26% at the typical corner, activity from the workload run's load and idle windows, final netlists and SPEF of both levels (2.25% on the seventh layout, 3.84% on the first-pass netlists) | own simulation check, clean build |
| Scan shift through every chain | every chain | pass, 4 tile chains and 8 top chains on the final netlists | own simulation check, clean build |
| CI time | about 20 minutes | 9 min at commit 68207a4 and 11 min at commit d021e60 with the top's unit benches added, beside a flow run, two DRC runs and the idle power check; 10.9 min at commit 20a7bee (the release line) with the machine otherwise idle, 12.8 min at 23e22dc, 12.2 min at e1ff1fb and 13.3 min at 6b5540e, on the current machine beside flow and sign-off runs | CI trials |

## Closed and open

Closed:

- Specification, interface, integration notes and design review documents,
  with every review finding's covering test or run named in
  `doc/design_review.rst`, which also records the review of the clock
  distribution (section 4).
- Full RTL of both levels, frozen at commit ee1e2b4, with two changes since
  for sign-off reports (the BIST input stage and read-back columns, commit
  611c2b5, and the read-back's select copies for each column, commit
  790c78b); the testbench with coverage in CI, a second bench with
  checkers at the clock-gate pins for the mutants, and unit benches.
- The tile: flow from synthesis to GDS with a locked antenna diode at
  each input, a scripted ECO, the reset tree pass and hand-off views
  written one corner a session. SIGNOFF PASS on the clean build, where a
  second build of the same commit gave identical databases and views at
  every stage and an equal GDS.
- The top: outline 4 with placement fences, the BIST registers placed by
  column and port and the BIST bus buffered under each bank
  (`flow/scripts/bist_place.tcl`, `bist_bus.tcl`), the designed clock
  trunk with sub-taps, inner-gate feeds and branch balance
  (`flow/scripts/top_clock.tcl`, `clock_balance.tcl`), the ECO on
  sign-off's extraction in every mode with its loop, drive passes, clock
  trim passes (`flow/scripts/clock_trim.tcl`) and repair passes
  (`flow/scripts/eco_timing.tcl`), routing without overflow or
  violations. Every sign-off check passes on the clean build, and a
  second build of the top from the same commits gave the same databases
  and equal GDS layouts.
- The reset path into the tiles in capture mode, which flat timing missed
  by 1.294 ns on the earlier machine's signed-off tile, is met by the
  tile's reset tree pass in the clean build (+0.286 ns).
- The ECO's last report predicts sign-off: every class agrees within 8 ps,
  with the same pins, and the port skew with the same registers
  (`make correlation`).
- The ECO's diode pass gives antenna diodes to the gates that the routed
  ECO adds on nets from the tiles, each in the next row beyond its gate so
  that the router joins it on Metal2, and to the SRAM pins of
  `flow/hesdin_bp/antenna_pins.txt`; each level's finish stage leaves a
  signed-off GDS as it is.
- Antenna at the tiles' boundary and inside the SRAMs: every top gate
  that a tile drives has its diode joined no later than the tile's pin
  (482 of 482), and the stricter antenna deck passes on the top's GDS.
  The two gates that it had marked inside `u_fbank6` hang on `A_ADDR[7]`,
  whose net reached its driver only over Metal5 (run record Rebuild on the
  Current Machine, section 13).
- `make signoff` builds and signs off the tile before it builds the top;
  `make handoff` ran on the final databases of the clean build and wrote
  every hand-off view, 29 files (`runs/handoff_manifest.txt`,
  `runs/hesdin_bp_tile_pin_pairs.txt`). `make signoff` goes on after a
  stop with `make signoff-continue`: ECO passes leave stamps, and views
  are copied only when they change.
- The project's own checks: tile utilization, channel width, tile pin
  pairs, hold buffers, input diodes, clock gates, flat timing with skew,
  the stricter antenna deck and the correlation report (`make
  layout-checks`); four-state reset, scan shift and idle power (`make
  sim-checks`). The strict antenna check's self-test runs in CI, and so
  do the top's unit benches with the SRAM pin checks of finding R6
  (`make unit-top`).

Open:

- The top's main bench alone catches 24 of 30 mutants in the whole run's
  draw and 25 of 30 in the release run's (survivors 8, 11, 24, 28 and
  29), against the 26 that a release counts. The mutants it misses leave
  every output port
  unchanged in every cycle of all eleven runs, and their causes are read
  from the RTL (run record Top Seventh Pass, section 6); the design check
  refuses a bind into the main bench (run record Bench, Mutants and
  Coverage, section 9).
- DRC of the top in sign-off runs the kit's main rules only
  (`extra_rules = false` in `signoff/hesdin_bp.toml`, as a release does
  above 10,000 cells). The kit's own runner on the top's GDS gives no
  marker in its 37 rule tables (592 rules, off-grid, angle, pin and
  forbidden-layer rules among them); its extra rules were stopped
  unfinished after 3 hours 10 minutes and have no result. The runner
  then printed a pass and exited 0 although that part had failed, so its
  closing line is not read as a verdict.
- Density: neither level has metal fill, and the kit's density rules fail
  on the top (Metal1 to Metal5 at 12.0% to 26.0% against a minimum of
  35%, Activ 31.7% against 35%) and on the tile (Metal2 to Metal4 at 9.3%
  to 15.3%, Activ 34.2%). Sign-off checks density once fill is added to each level's
  GDS in its top cell (`density = true` under `[decks]`); the flow has no
  fill stage yet, and fill would need both levels signed off again.
- Results repeat on one machine at the pinned thread counts, not across
  machines (the tile's wire length differed by 2.2% on the earlier
  machine). On the current machine both levels repeat exactly: a second
  build of each from the same commit gave the same databases at every
  stage, byte for byte but for the top's global route database, whose DEF
  is identical, and equal GDS layouts (run record Rebuild on the Current
  Machine, sections 3 and 12).
- The SRAM pin checks of finding R6 and the smoke benches run in CI, not
  in sign-off. Scan capture has not been simulated.
- The locked limits give cells = 34000 (tile) and 26000 (top), twice the
  plan's estimates; they are used as locked.

## Use

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the CI test command: the model self-test, then side by side the sign-off checks lock, design, bench, mutants and coverage, and the tile through placement, `signoff --early` on both levels and the floorplan check, the self-test of the strict antenna check, and `make unit-top` |
| `make unit-top` | the top's smoke bench in Verilator and in four-state Icarus, the accumulate pipeline's bench, and the SRAM pin checker of the BIST run with the two broken copies of the RTL that it must catch (`tests/unit/top`) |
| `make cases` | regenerates tests/cases from the reference model |
| `make place` | both levels through placement |
| `make -C flow judge` | placement repair, a global routing trial and the placement pictures |
| `make -C flow routed-images` | the pictures of both final layouts in runs/ |
| `make handoff` | both levels to GDS (a finished flow stage, ECO pass or view is not run again), then `make handoff-views`: GDS, LEF, Liberty at three corners, netlists, SPEF at three RC corners, stand-alone SDC for each mode, the scan chain description, the tile pin-pair report and a manifest in build/handoff |
| `make handoff-views` | the hand-off views from the final databases as they stand, without a rebuild |
| `make signoff` | a clean rebuild: the tile and its views, then the top's flow beside the tile's sign-off run, the top's sign-off run, the hand-off views and the project's own checks (on the current machine the tile's flow took about two hours, the top's two and a half and the top's sign-off run 21 minutes) |
| `make signoff-continue` | the same without the clean start: a `make signoff` that stopped goes on from the first flow stage or ECO pass that had not ended; each sign-off run starts again |
| `make layout-checks` | the project's own layout, diode, clock-gate, flat timing and strict antenna checks on the routed databases |
| `make antenna-strict-selftest` | the strict antenna check on generated layouts: a gate on a long wire without a diode, with a diode joined only through Metal4, with a ratio between 200 and 220, and with a diode beside it |
| `make sim-checks` | the four-state reset check, the scan shift simulation of every chain and the idle power ratio |

CI runs `.ci/run`, which installs the Debian packages it uses and calls
`make ci`. The build folder is `build/`.
