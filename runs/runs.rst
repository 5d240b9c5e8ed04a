=============
Hesdin-BP Run
=============

1. Run Table
============

Every flow and sign-off run that decided something is listed below. Slack
is at the slow corner (1.08 V, 125 C) with 5% derates and 225 ps of setup
uncertainty, in ns. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 8 8 8 8 8 20

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - placement, outline 1
     - bp_tile
     - detailed placement
     - +0.27
     - 0
     - not run
     - not run
     - not run
     - 541,400 um2, 85.2% of 840.5 x 756 um
   * - placement, outline 1
     - hesdin_bp
     - detailed placement
     - -2.66
     - -304.7
     - not run
     - about 2,400 (placer estimate)
     - not run
     - not recorded
   * - placement, outline 2
     - bp_tile
     - placement repair, global route
     - +0.20 (-0.608 after global route)
     - 0 (-26.52)
     - not run
     - 0
     - not run
     - 542,551 um2, 28,296 cells
   * - placement, outline 2
     - hesdin_bp
     - placement repair, global route
     - +0.014 (-6.73 after global route)
     - 0 (-277.94)
     - not run
     - 10,790
     - not run
     - 353,545 um2, 17,517 cells
   * - bench, first integration
     - hesdin_bp
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - workload fails at 2,996 ns
   * - bench, CI trial
     - hesdin_bp
     - RTL simulation, 11 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 of 11 runs pass, update rate 3.132
   * - bench and mutants
     - hesdin_bp
     - RTL simulation and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 runs pass, 21 of 30 mutants caught
   * - first full pass, outline 3
     - bp_tile
     - routed, fill and GDS (0 DRC after routing), then sign-off
     - -1.12 (shift scan outputs); -0.024 functional
     - -4.30 in shift
     - +0.028
     - 0
     - 0 (sign-off DRC passes)
     - 607,210 um2, 59.45% of 1,055.5 x 970.2 um
   * - timing ECO, outline 3
     - bp_tile
     - ECO on the routed tile, then sign-off
     - -1.12 (shift scan outputs); functional met
     - -4.29 in shift
     - met
     - 0
     - 0 in routing, antenna 0
     - one buffer and one resized cell added
   * - first full pass, outline 3a
     - hesdin_bp
     - global route (stopped)
     - not judged
     - not judged
     - not judged
     - 23,143
     - not run
     - channels 220, 60, 60 um
   * - first full pass, outline 3
     - hesdin_bp
     - clock tree, global route with overflow, detailed route, fill, GDS
     - -0.09 after the tree; -2.28 on global routes
     - -49.3 after the tree
     - -0.078 after the tree
     - about 7,300
     - 434 after the first detailed routing, 1,606 after the antenna rounds (router's count)
     - channels 180, 120, 120 um
   * - tile ECO with margins, fourth sign-off run
     - bp_tile
     - ECO from the routed database, GDS, ``signoff run`` whole (commit 317d74c)
     - +0.124
     - 0
     - +0.030
     - 0
     - 0 in routing, antenna 0, DRC and LVS pass
     - 607,260 um2; SIGNOFF PASS
   * - flat timing, final layouts
     - both
     - sta on sign-off netlists and SPEF, every mode, slow and fast
     - -4.447 (top, BIST enable); -1.090 in capture (test-bypass reset into the tiles)
     - -998.0 func slow
     - -0.788 slow, -0.552 fast
     - n/a
     - n/a
     - clock spread 1.182 ns slow against 0.6
   * - bench, mutants and coverage
     - hesdin_bp
     - RTL simulation, mutants, coverage (CI trial of 2dac406)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 runs pass, 24 of 30 mutants caught, 99.83% lines
   * - bench with the clock-gate pin checks
     - hesdin_bp
     - RTL simulation, mutants, coverage (second bench added)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15 of 15 items, 27 of 30 mutants caught (24 by the main bench alone)
   * - second pass, first build on outline 4
     - hesdin_bp
     - synthesis to GDS (flow of commit 37443c9), sign-off timing
     - +0.004 on global routes; -2.748 at sign-off (BIST read-back)
     - not recorded
     - -0.667 at sign-off
     - 0
     - 0 in routing
     - 31 clock pins over 150 ps at typical; 484 slew pins
   * - second pass, gates moved
     - hesdin_bp
     - global route (stopped, GRT-0183 on a clock net)
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - 52 clock gates moved to their loads
   * - second pass, third build and ECO
     - hesdin_bp
     - clock tree changes, GDS, ``make -C flow top-eco``, sign-off timing
     - -0.154 on global routes; -4.574 at sign-off after the ECO (BIST bus)
     - -728.3 at sign-off, 1,107 endpoints
     - +0.003 at sign-off
     - 0
     - 0 in routing, antenna 0
     - clock slew pass; 388 slew and 30 capacitance pins; port skew 0.794 ns
   * - BIST input stage and read-back columns
     - hesdin_bp
     - RTL simulation, mutants, coverage (commit 611c2b5, signoff --only)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15 of 15 items, 27 of 30 mutants caught (24 by the main bench alone)
   * - tile rebuilt on the current machine
     - bp_tile
     - synthesis to views, two whole sign-off runs (the second with --record)
     - +0.136 at sign-off
     - 0
     - +0.049 at sign-off
     - 0
     - 0
     - first run failed record alone (wire length +2.2%); second SIGNOFF PASS
   * - third pass
     - hesdin_bp
     - synthesis to GDS and ECO (commit 611c2b5), whole sign-off run
     - -0.140 on global routes; -1.514 at sign-off (BIST read-back)
     - -49.17 at sign-off, 134 endpoints
     - -0.154 at sign-off (fast)
     - 0
     - 0 in routing; LVS and main DRC rules pass
     - 454 slew and 19 capacitance pins; port skew 1.308 ns; spread 2.160 ns
   * - third pass, port step trial
     - hesdin_bp
     - clock tree to GDS with PORT_SKEW_TARGET = 0.25, no ECO; signoff --only clocks,slack
     - -1.641 at sign-off
     - -91.83 at sign-off
     - -0.782 at sign-off
     - 0
     - not judged
     - port skew 0.948 ns slow, 0.514 ns typical, fast and shift pass
   * - fourth pass, clock trials
     - hesdin_bp
     - clock stage alone on the third layout's placement, six trials
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - spread 0.80 to 3.3 ns slow; trunk, list mode, cloning hold and repeaters decided
   * - tile repeat build
     - bp_tile
     - synthesis to finish, second build from the same inputs
     - as the signed-off build
     - as the signed-off build
     - as the signed-off build
     - 0
     - 0
     - every stage's database identical but for stored report paths; 1,416,069 um in both
   * - fourth pass
     - hesdin_bp
     - synthesis to GDS with the designed trunk, one ECO round (commit d189dd4), whole sign-off run
     - -0.217 on global routes; -1.253 at sign-off (bist_en input)
     - -3.791 at sign-off, 14 endpoints
     - -0.066 at sign-off (fast)
     - 0
     - 0 in routing; LVS passes
     - 288 slew and 7 capacitance pins; port skew passes; spread 0.707 ns slow, 0.350 ns fast
   * - tile sign-off, repeated
     - bp_tile
     - whole sign-off run on the current RTL (commit 989c9a4), --record
     - +0.136
     - 0
     - +0.049
     - 0
     - 0
     - SIGNOFF PASS; recorded figures unchanged
   * - fifth pass
     - hesdin_bp
     - placement to GDS with the BIST steps and trunk sub-taps, two ECO rounds and the first drive pass (commits 11b6d83, 7cc1e95), whole sign-off run
     - +0.020 on global routes; -0.075 at sign-off (one SRAM address pin)
     - -0.075
     - +0.044 at sign-off (fast)
     - 0
     - 0 in routing; LVS passes
     - 59 slew (antenna diodes) and 3 capacitance pins; clock slew 247.8 ps typical; flat spread 0.948 ns slow
   * - sixth pass, first drive pass
     - hesdin_bp
     - clock stage to GDS with middle-aligned balance, two ECO rounds and one drive pass (commits 8a9b3bd, cee88dc), whole sign-off run
     - +0.035 on global routes; met at sign-off
     - 0
     - -0.078 at sign-off (fast, 3 endpoints)
     - 0
     - 0 in routing; LVS passes
     - no slew or capacitance pin over; clock slew 159.8 ps typical (2 pins); flat spread 0.945 ns slow
   * - sixth pass, final
     - hesdin_bp
     - second drive pass (commit 27da4d2), whole sign-off run --record
     - +0.078 at sign-off
     - 0
     - +0.032 at sign-off (fast)
     - 0
     - 0 in routing; DRC main rules and LVS pass
     - SIGNOFF FAIL on a stale pending row; open: clock slew 159.74 ps typical (2 pins); no slew or capacitance pin over; flat spread 0.945 ns slow
   * - tile clock trial
     - bp_tile
     - clock stage only, on a copy of the signed-off placement, four threads
     - not compared
     - not compared
     - not compared
     - not run
     - not run
     - designed trunk: mean insertion 1.304 ns against 1.802 ns stock (placement parasitics)
   * - seventh pass, first trim
     - hesdin_bp
     - the sixth layout's routed database, one clock trim pass (commit dfbe7f3), whole sign-off run --record
     - +0.044 at sign-off
     - 0
     - +0.031 at sign-off (fast)
     - 0
     - 0 in routing; DRC main rules and LVS pass
     - SIGNOFF OPEN; open: clock slew 194.66 ps typical (6 pins); ECO's spread reading 0.579 ns slow
   * - seventh pass, final
     - hesdin_bp
     - two clock trim and two repair passes (commit 2542a92), whole sign-off run --record
     - +0.104 at sign-off
     - 0
     - +0.009 at sign-off (fast)
     - 0
     - 0 in routing; DRC main rules and LVS pass
     - SIGNOFF PASS, 30 checks; clock slew 135.67 ps typical; flat spread 0.585 ns slow, 0.365 ns fast; flat capture -1.294 ns on the reset path
   * - tile reset pass, attempt 1
     - bp_tile
     - one ECO pass on a copy of the signed-off tile, reset tree sized (scratch), flat timing with the seventh top
     - +0.127 in the ECO
     - 0
     - +0.049 in the ECO
     - not run
     - not run
     - flat capture -0.496 ns: hold repair put a 0.775 ns delay cell in front of the tree
   * - tile reset pass, attempt 2
     - bp_tile, hesdin_bp
     - the pass with an early bound of 0.5 ns on rst_n (scratch), whole sign-off of the tile and of the seventh top with its views
     - tile +0.124, top +0.104 at sign-off
     - 0
     - top +0.009 at sign-off (fast)
     - 0
     - tile and top pass
     - tile SIGNOFF FAIL on sdc alone (early bound above 0); top FAIL on levels alone; flat timing passes everywhere
   * - tile reset pass, attempt 3
     - bp_tile, hesdin_bp
     - the pass with the tree's nets held through hold repair (commit 4dd67f5's step, scratch), whole sign-off of the tile and of the seventh top with its views
     - tile +0.124, top +0.104 at sign-off
     - 0
     - tile +0.021, top +0.009 at sign-off (fast)
     - 0
     - tile and top pass
     - tile SIGNOFF PASS (28 checks), top SIGNOFF PASS (30 checks); flat timing passes in every mode and corner, reset path +0.176 ns
   * - make signoff, clean checkout
     - both
     - commit 4dd67f5, started from an empty build folder (an earlier start at 3a5c1c5 and one at a3e32f0 were stopped for the changes after them)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not ended when recorded; the tile's floorplan, placement, tree and global routing databases equal the signed-off tile's byte for byte. The run went on with make signoff-continue to the tile's reset tree pass and was lost with the machine
   * - stricter antenna deck
     - hesdin_bp
     - the kit's antenna deck in its stricter form on the GDS of the seventh top with the tile of the reset pass (scratch)
     - not timed
     - not timed
     - not timed
     - not run
     - antenna only
     - 61 gate polygons over 200 and 48 over 220, worst 1,709.7 at ``scan_in[0]`` behind ``u_tile0``'s west inputs (run record Antenna at Tile Inputs)
   * - tile input diodes
     - bp_tile
     - the diode hook of commit e1ff1fb on the placed tile of a clean build of commit 192ba8a
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 151 diodes legalized, the farthest 22.8 um from its pin
   * - tile input diodes, routed
     - bp_tile
     - clean build of commit 4a81be8 (diodes before global routing) through detailed routing, then stopped
     - not read
     - not read
     - not read
     - 0
     - 0 after routing
     - diodes up to 58 um from their pins; port-diodes (wiring traced) fails on 17 of 151 inputs whose diode joins a gate later than the pin, which moved the pass to after global placement
   * - tile input diodes, locked
     - bp_tile
     - clean build of commit 61a6d04 (make signoff), the tile through detailed routing
     - +0.02 at global routing
     - 0 at global routing
     - not read
     - 0
     - 0 after routing
     - diodes within 6.7 um of their pins through global routing; port-diodes passes, 151 of 151 inputs
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 4dd67f5, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 12.8 minutes, beside two flow runs
   * - make signoff, current machine
     - bp_tile
     - clean checkout of commit 61a6d04 (moved to fbbe5d5 before the top's tree stage), tile flow, ECO, reset tree pass and whole sign-off run
     - +0.269
     - 0
     - +0.031 (fast)
     - 0
     - 0
     - SIGNOFF PASS (28 checks); 607,133 um2, 59.44%; own checks on the tile pass (run record Rebuild on the Current Machine)
   * - make signoff, current machine
     - hesdin_bp
     - the same build's top flow on the rebuilt tile's views, through routing, the ECO's drive, trim and repair passes, finish and views
     - +0.073 on sign-off's extraction (-1.432 routed)
     - 0
     - +0.051 fast (-0.063 routed)
     - 0
     - 0
     - 0 misses after the second trim pass; 2.5 hours from synthesis to GDS at eight threads
   * - top sign-off, current machine
     - hesdin_bp
     - whole sign-off run of the clean build's top (make signoff-continue)
     - +0.074
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 30 checks passed, record failed on the count of excepted endpoints (2,544 against 2,568 of the seventh layout); 21 minutes at eight jobs
   * - top --record, current machine
     - hesdin_bp
     - signoff run --record on the same database
     - +0.074
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, 20 figures written to signoff.csv
   * - top --release, current machine
     - hesdin_bp
     - signoff run --release on the same database
     - +0.074
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - SIGNOFF FAIL, 30 checks passed, mutants failed: 25 of 30 by the main bench (83.3% against 85%); record passed
   * - own checks, current machine
     - both
     - make -k own-checks on the clean build's final databases
     - +0.048 flat
     - 0
     - +0.051 flat (fast)
     - not run
     - antenna only
     - flat timing, spread 0.515 ns, utilization, channels, pin pairs, hold buffers, clock gates, reset X and scan shift pass; port-diodes fails (15 ECO buffers without a diode); strict antenna deck fails (2 gates at 225.6 in u_fbank6, 29.9 minutes)
   * - report-only ECO pass, current machine
     - both
     - eco_timing.tcl with ECO_ROUNDS=0 on copies of both final databases, with the port registers of commit 8c80299
     - tile +0.2689, top +0.0729
     - not read
     - tile +0.0261, top +0.0513 (fast)
     - not run
     - not run
     - every class agrees with sign-off within 8 ps, with equal pin lists and port registers (correlation_bp_tile.txt, correlation_hesdin_bp.txt)
   * - diode pass, current machine
     - hesdin_bp
     - ECO pass 5_11_diodes on the kept database of the repair passes, release checkout moved to commits c96d77e and 23e22dc
     - +0.073 on sign-off's extraction
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 16 diodes added, 16 nets routed again, no timing change; port-diodes 481 of 482; strict antenna deck unchanged at 225.6
   * - tile --release, current machine
     - bp_tile
     - signoff run --release on the tile's GDS as make handoff had written it again
     - +0.269
     - 0
     - +0.031 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks (lock and record compared)
   * - final top sign-off, current machine
     - hesdin_bp
     - whole sign-off run and a run with --release on the final layout, side by side at six jobs each
     - +0.074
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - whole run SIGNOFF PASS, 31 checks (record compared); --release SIGNOFF FAIL on mutants alone, 25 of 30 by the main bench (83.3% against 85%)
   * - final own checks, current machine
     - both
     - the project's layout and simulation checks on the final databases, in three groups side by side
     - +0.048 flat
     - 0
     - +0.051 flat (fast)
     - not run
     - antenna only
     - flat timing (spread 0.515 ns), utilization, channels, pin pairs, hold buffers, clock gates, reset X, scan shift and idle power (2.26%) pass; port-diodes fails on 1 of 482 top gates; strict antenna deck fails, 2 gates at 225.6
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 23e22dc, empty HOME, on the current machine
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 12.8 minutes, beside the tile's release run and the own checks
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 20a7bee, empty HOME, on the current machine
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 10.9 minutes, exit 0, with no other run on the machine
   * - tile --record and --release, current machine
     - bp_tile
     - the tile of the clean build of commit 61a6d04, signoff run --record, then signoff run --release with the specification's lock beside the checkout
     - +0.269
     - 0
     - +0.031 (fast)
     - 0
     - 0
     - --record: SIGNOFF PASS, 27 checks, record written to signoff.csv; --release: SIGNOFF PASS, 29 checks (lock compared)
   * - strict antenna deck, tile
     - bp_tile
     - make antenna-strict's script on the final GDS of the rebuilt tile alone, two threads
     - not timed
     - not timed
     - not timed
     - not run
     - antenna only
     - PASS, no marker in any rule, 6.4 minutes
   * - tile repeat, current machine
     - bp_tile
     - a second clean clone of commit 61a6d04, make -C flow tile-views beside the first
     - as the first
     - as the first
     - as the first
     - 0
     - 0
     - databases identical at every stage, views identical, GDS layouts equal
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit e1ff1fb, empty HOME, on the current machine
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 12.2 minutes, beside two tile flow runs
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 6b5540e, empty HOME, with the strict antenna self-test
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 13.3 minutes, beside two tile flow runs; the self-test's four cases gave the expected verdicts
   * - diode pass trial, diode at the tile's pin
     - hesdin_bp
     - ECO pass 5_11_diodes again on the kept database of the repair passes, one diode for each tile output net at its pin, and diodes at A_ADDR[7] of u_fbank6 and u_fbank2 (trial, not kept)
     - +0.075 on sign-off's extraction
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 17 diodes added, 16 nets routed again; port-diodes 479 of 482 (three gates joined over Metal3); strict antenna deck pass, no gate standing
   * - diode pass, commit d021e60
     - hesdin_bp
     - ECO pass 5_11_diodes again on the kept database of the repair passes, diodes in the next row beyond each gate and at A_ADDR[7] of u_fbank6 and u_fbank2, then the finish stage
     - +0.075 on sign-off's extraction
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 17 diodes added, 16 nets routed again; port-diodes 482 of 482; strict antenna deck pass, no gate standing
   * - top sign-off, commit d021e60
     - hesdin_bp
     - whole sign-off run with --record, then a run with --release, on the layout of the diode pass at d021e60
     - +0.074
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - whole run SIGNOFF PASS, 30 checks, record written; --release SIGNOFF FAIL on mutants alone, 25 of 30 by the main bench (83.3% against 85%), record compared and passed
   * - own checks, commit d021e60
     - both
     - make layout-checks on the final databases (the strict antenna deck beside the other checks) and make idle-power
     - +0.048 flat
     - 0
     - +0.051 flat (fast)
     - not run
     - 0
     - every layout check passes: flat timing (spread 0.515 ns slow, 0.324 ns fast), utilization, channels, pin pairs, hold buffers, port-diodes 482 of 482, clock gates, strict antenna deck, correlation within 8 ps; idle to full-load power 2.26% (typical corner); scan shift not run again, on the same netlist as before
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit d021e60 (make ci with make unit-top), empty HOME, on the current machine
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 11 minutes, exit 0, beside the top's repeat build, two runs of the kit's DRC deck and the idle power check; the SRAM pin checker caught both broken copies
   * - top repeat build
     - hesdin_bp
     - make -C flow top-eco in a second clone (commit c008191, flow of 23e22dc) on the clean build's tile, then the diode pass again at d021e60
     - +0.075 on sign-off's extraction
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - identical to the first build at every stage (5_1_grt.odb differs in bytes, its DEF identical); 6_final.odb, DEF and netlist identical at both commits; GDS layouts equal
   * - kit's DRC runner, all tables and extra rules
     - hesdin_bp
     - run_drc.py on the top's GDS of commit 23e22dc, two parts, density left out
     - not compared
     - not compared
     - not compared
     - not compared
     - 0 in 37 tables
     - 592 rules of the tables, offgrid, angle, pin and forbidden included, give no marker; the extra rules (sg13g2_maximal.drc) were stopped unfinished after 3 h 10 min and have no result; the runner's closing line then claimed a pass and its exit code was 0, which is not taken as one
   * - kit's DRC runner, density
     - hesdin_bp
     - run_drc.py --density_only on the top's final GDS (commit d021e60)
     - not compared
     - not compared
     - not compared
     - not compared
     - 177
     - fails on 13 rules: no metal fill; Metal1 to Metal5 at 12.0% to 26.0% against a minimum of 35%
   * - kit's DRC runner, density
     - bp_tile
     - run_drc.py --density_only on the tile's final GDS
     - not compared
     - not compared
     - not compared
     - not compared
     - 20
     - fails on 12 rules: no metal fill; Metal2 to Metal4 at 9.3% to 15.3%, Activ 34.15% against a minimum of 35%
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 68207a4, empty HOME, on the current machine
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 9 minutes, exit 0, beside the kit's extra DRC rules and a density run
   * - fill trials, routed tile before its ECO passes
     - bp_tile
     - density_fill alone on a copy of clean build A's 5_3_fillcell.odb, nine shape and space choices (run record Fill Stage, section 4.1)
     - not compared
     - not compared
     - not compared
     - not compared
     - not run
     - the platform's shapes leave Metal2 to Metal4 at 15.8%, 22.0% and 30.2%; kept: mixed sizes at 0.5 um on Metal2 and Metal3, squares at 1 um on Metal4
   * - density variant and LVS, trial copy
     - bp_tile
     - signoff run signoff/bp_tile_density.toml --only drc,lvs on the filled trial copy, 8 threads
     - not compared
     - not compared
     - not compared
     - not compared
     - 4 rules, none on the tile's layers
     - LVS 9 of 9 in 516 s; main, extra and density rules in 2,058 s: only M5.j, M5Fil.h, TM1.c and TM2.c fail (the top's and the chip's layers)
   * - extraction with and without fill
     - bp_tile
     - sign-off's extraction script on its export of the filled trial copy and on the same export without fill
     - not compared
     - not compared
     - not compared
     - not compared
     - not run
     - the two SPEF files differ only in their date line: sign-off's extraction does not see the fill
   * - fill stage, clean build A
     - bp_tile
     - make -C flow tile-fill and tile-views at commit 712ef1d on the final tile of clean build A (commit 4a5e69f)
     - not compared
     - not compared
     - not compared
     - not compared
     - not run
     - 26,599 decap_8 and 4,993 decap_4 for 110,728 plain fill cells; 46,451, 27,538 and 21,288 fill shapes on Metal2 to Metal4; the tile's views came out equal and were not copied; own layers Activ 41.58%, Metal2 to Metal4 37.47% to 38.66%
   * - timing with the fill grounded, clean build A
     - bp_tile
     - signoff --only timing on a copy of the filled final tile whose fill shapes are ground wires
     - +0.136
     - not compared
     - +0.032 fast, +0.230 slow
     - not run
     - not run
     - every timing check passes, electrical 28 of 28
   * - fill stage trial, placed top
     - hesdin_bp
     - fill_stage.py on a copy of clean build A's 3_place.odb with plain fill cells placed
     - not compared
     - not compared
     - not compared
     - not compared
     - not run
     - 170,706 decap_8; fill over the die: Metal2 to Metal4 +11.9% to +12.8% with the platform's shapes, +17.9% with squares at 1 um; Metal5 +26.4%, TopMetal1 +20.2%
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit d2a1b3a, empty HOME, on the current machine
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 24.7 minutes, exit 0, beside two flow runs (a top and a tile) and two sign-off runs of the tile; the commits after it change only records and documents

   * - placement judge, top before the reset clear through D
     - hesdin_bp
     - placement repair, global route (commit 89a9ef9)
     - -1.723 (-1.508 after global route)
     - -59.54 (-84.39)
     - not run
     - 0
     - not run
     - 15,237 cells after synthesis
   * - placement judge, clear through D with the test bypass in the clear path
     - hesdin_bp
     - placement repair, global route (commit f6aafa3)
     - -2.123 (-2.270)
     - -124.66 (-241.06)
     - not run
     - 0
     - not run
     - 15,471 cells after synthesis
   * - placement judge, clear through D, test-mode clear from the ports
     - hesdin_bp
     - placement repair, global route (commit a1e6cb9)
     - -1.669 (-2.044)
     - -232.89 (-299.86)
     - not run
     - 0
     - not run
     - 15,518 cells after synthesis
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 42a604f, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 9 min 57 s beside a tile flow and a placement run; mutants 27 of 30 with both benches, 24 of 30 by the main bench

   * - tile sign-off, new build
     - bp_tile
     - whole run, clean build of commit 89a9ef9 continued at bf952a0
     - +0.269
     - 0
     - +0.031
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, record 21 of 21 (the earlier layout)
   * - top, first layout of the new RTL
     - hesdin_bp
     - ECO passes; stopped in the first trim pass (EST-0104)
     - -0.616 (ECO's scan-free timing); -0.527 flat, func
     - -68.94 flat, func
     - +0.0315 (ECO); +0.103 flat
     - 0
     - 1 (router, after detailed routing)
     - 265 misses, 246 failing endpoints in flat timing, 231 of them at the drain queue from dr_tready
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 649f548, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 12 min 43 s beside two placement runs; mutants 27 of 30 with both benches, 25 of 30 by the main bench

   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 393af2f, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 11 min 13 s; mutants 28 of 30 with both benches (survivors 24 and 28), 25 of 30 by the main bench, control 19 of 20 (survivor 105)

   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 93ef193, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 9 min 25 s beside a top ECO pass; drain queue proof passed and its broken copy failed; mutants 28 of 30 with both benches (survivors 24 and 28), control 19 of 20 (survivor 106); the main bench's own count was not taken

   * - CI trial
     - both
     - .ci/run on a clean checkout of commit b06d71f, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 13 min 30 s beside a top ECO pass; mutants 28 of 30 with both benches (survivors 24 and 28), control 19 of 20 (survivor 106)

   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 7d026a7, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 12 min 11 s beside the top's own checks

   * - tile sign-off, new build
     - bp_tile
     - whole run, the build of 89a9ef9 with its checkout at f7f453b
     - +0.269
     - 0
     - +0.031
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, record 21 of 21, power 25.078 mW (the same layout)
   * - top, second layout of the new RTL
     - hesdin_bp
     - synthesis to detailed routing at 796b579, ECO passes 5_4 to 5_8 at the commits up to c1e22ef
     - -1.457 (ECO's scan-free timing, capture); func and shift met
     - not compared
     - +0.0444 (ECO)
     - 0
     - 0 (router)
     - 8 misses, all on the capture reset path to accumulate pipeline 1; spread 0.477 ns after the trims; the repair pass after them crashed (signal 11) four times
   * - flat timing with clear arcs
     - both
     - scripts/flat_timing.tcl on sign-off's extraction of the 5_8_trim round, six runs
     - +0.031 func, -1.457 capture (slow); +1.762 or more (fast)
     - not compared
     - +0.075 slow, +0.044 fast
     - 0
     - 0
     - FAIL at slow capture only; no clear-arc path to a port or the other domain in any run
   * - top, second layout of the new RTL, final
     - hesdin_bp
     - ECO passes 5_9 to 5_11, fill stage, finish and views, checkout moved to 429a539
     - +0.0165 (ECO)
     - 0
     - +0.0466 (ECO)
     - 0
     - 0 (router)
     - no miss in the ECO's timing; 13 antenna diodes in 5_11_diodes; 388,359 fill shapes
   * - top sign-off, second layout of the new RTL
     - hesdin_bp
     - whole run at 429a539
     - +0.016
     - 0
     - +0.047
     - 0
     - 1 (M3Fil.c) and 3 shorts
     - SIGNOFF FAIL, 26 passed; failed crossings, routing, drc, electrical, record; power 147.3 mW
   * - tile sign-off, new build
     - bp_tile
     - whole run, the build of 89a9ef9 with its checkout at 707e009
     - +0.269
     - 0
     - +0.031
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, record 21 of 21, power 25.078 mW (the same layout)
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 707e009, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 10 min 29 s beside a top ECO pass; mutants 28 of 30 with both benches (survivors 24 and 28), control 19 of 20 (survivor 106)
   * - top, third layout of the new RTL
     - hesdin_bp
     - synthesis to detailed routing at 89c7dbe, ECO passes 5_4 to 5_11 at 707e009 and (from 5_10_repair) 2abc5aa, fill stage, finish and views
     - +0.0221 (ECO)
     - 0
     - +0.0514 (ECO)
     - 0
     - 0 (router)
     - no miss in the ECO's timing after 5_10_repair; spread 0.526 ns after the trims; 12 antenna diodes in 5_11_diodes, port diode check 491 of 491 before fill, second diodes pass skipped; 388,413 fill shapes
   * - top sign-off, third layout of the new RTL (first fill)
     - hesdin_bp
     - whole run with --record, checkout at 2abc5aa, before the last diodes passes
     - +0.025
     - 0
     - +0.051
     - 0
     - 0
     - SIGNOFF FAIL, 29 passed; failed electrical (slew 2.53 ns against 2.507 ns on a tile output's net, slow); crossings, routing and drc pass
   * - top, third layout, diodes passes again
     - hesdin_bp
     - 5_11_diodes and 5_11_diodes2 from the first one's input, fill, finish and views, checkout at a7347ad
     - +0.0331 (ECO)
     - 0
     - +0.0513 (ECO)
     - 0
     - 0 (router)
     - 12 macro outputs buffered, 26 diodes; 388,333 fill shapes
   * - top sign-off, third layout of the new RTL
     - hesdin_bp
     - whole run with --record at a7347ad
     - +0.026
     - 0
     - +0.051
     - 0
     - 0
     - SIGNOFF PASS, 30 checks (record written, not compared); power 147.2 mW
   * - top sign-off, third layout of the new RTL, record compared
     - hesdin_bp
     - whole run at a7347ad, after the run with --record
     - +0.026
     - 0
     - +0.051
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, record 22 of 22; power 147.2 mW
   * - flat timing with clear arcs, third layout
     - both
     - make flat-timing on the final databases, six runs
     - -0.063 slow func and capture (scan_in[1] to tile 0's SCD); +2.148 fast
     - -0.063
     - +0.162 slow, +0.051 fast
     - 0
     - 0
     - FAIL at slow func and capture on one scan data path; no clear-arc path to a port or the other domain in any run
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit bd591f4, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 8 min 13 s on an idle machine; mutants 28 of 30 with both benches (survivors 24 and 28), control 19 of 20 (survivor 106)
   * - top, third layout, tile inputs pass
     - hesdin_bp
     - 5_11_inputs from the database that 5_11_diodes2 kept, fill, finish and views, checkout at eaad1a2
     - +0.0331 (ECO)
     - 0
     - +0.0513 (ECO)
     - 0
     - 0 (router)
     - 4 drivers of nets into tile inputs sized up to sg13g2_buf_8; 388,507 fill shapes
   * - top sign-off, third layout after the tile inputs pass
     - hesdin_bp
     - whole run with --record at eaad1a2
     - +0.026
     - 0
     - +0.051
     - 0
     - 0
     - SIGNOFF PASS, 30 checks (record written, not compared); power 147.2 mW
   * - top sign-off, third layout after the tile inputs pass, record compared
     - hesdin_bp
     - whole run at eaad1a2, after the run with --record
     - +0.026
     - 0
     - +0.051
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, record 22 of 22; power 147.2 mW
   * - flat timing with clear arcs, after the tile inputs pass
     - both
     - make flat-timing on the final databases, six runs
     - +0.045 slow func and capture; +2.168 fast
     - 0
     - +0.162 slow, +0.051 fast
     - 0
     - 0
     - PASS in all six runs; no clear-arc path to a port or the other domain in any run
   * - hand-off views, build C
     - both
     - make handoff-views at eaad1a2
     - +0.0206 (top, hand-off SDC check)
     - 0
     - +0.0513
     - 0
     - 0
     - PASS; 29 files, SDC of each mode read back, scan chains, 324 pin pairs
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 666821f, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 8 min 48 s beside a density run at two threads; mutants with both benches: survivors 24 and 28, control survivor 106
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit a33d2ec, empty HOME, with the tile's bench and its broken read-port copy
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 15 min 33 s beside the tile's flow at four threads; the broken read-port copy caught by the full-rate run; mutants with both benches: survivors 24 and 28, control survivor 106
   * - tile flow, build D
     - bp_tile
     - make -C flow tile-views from an empty build folder, checkout d7cfcd8 to a33d2ec, four threads
     - +0.2689 (ECO timing, reset pass)
     - 0
     - +0.0242 (ECO timing)
     - 0
     - 0
     - 3 h 35 min; detailed routing 1 h 57 min with its antenna repair; fill kept off 930 port pin shapes
   * - whole run, build D
     - bp_tile
     - signoff run signoff/bp_tile.toml -j 4 within make signoff-continue
     - +0.268871
     - 0
     - +0.031335 fast
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, record 21 of 21; power 25.078 mW; the figures of builds A and C
   * - top flow through detailed routing, build D
     - hesdin_bp
     - make signoff-continue, checkout 6492946, eight threads
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 1 h 12 min; 3,648 SRAM input diodes and 864 tile diodes; antenna repair 606, 31 and 1 diodes, then no net over the router's limits
   * - port diode check, build D top before its ECO
     - hesdin_bp
     - scripts/check_port_diodes.py on a copy of 6_final.odb
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - FAIL: 2 of 497 top gates (no diode) and 4 of 3,648 SRAM inputs (133.9 and 554.5 against 118), which the diodes passes take
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 6492946, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 16 min 24 s beside the tile's flow, the top's flow and the tile's sign-off run
   * - top ECO and diodes passes, build D
     - hesdin_bp
     - make signoff-continue, passes 5_4_eco to 5_11_inputs, checkout 6492946 to 3b221ff (no file that the flow reads changed), eight threads
     - +0.0591 (ECO timing)
     - 0
     - +0.0091 (ECO timing)
     - 0
     - 0
     - 5_4_eco 351 to 50 misses, drive passes to 0, trims 0.749 to 0.695 ns of clock spread; 27 diodes for ECO buffers on tile nets, no SRAM input left to the second diodes pass; 412,728 fill shapes, Metal5 182,208
   * - whole run, build D, against build C's record
     - hesdin_bp
     - signoff run signoff/hesdin_bp.toml -j 8 within make signoff-continue
     - +0.05731
     - 0
     - +0.009144 fast
     - 0
     - 0
     - SIGNOFF FAIL on record alone: cell area 518,331 um2 against 498,666 (+3.9%, over 2%; the 3,648 SRAM diodes are 19,857 um2), excepted endpoints 2,532 against 2,544; every other check passes
   * - whole run with --record, build D
     - hesdin_bp
     - signoff run signoff/hesdin_bp.toml --record --out build/signoff/hesdin_bp_record -j 8, checkout 3b221ff
     - +0.05731
     - 0
     - +0.009144 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 checks (record not applicable); power 147.29 mW; runs/signoff.csv written
   * - whole run, build D, compared with its record
     - hesdin_bp
     - signoff run signoff/hesdin_bp.toml --out build/signoff/hesdin_bp_check -j 8, checkout 3b221ff
     - +0.05731
     - 0
     - +0.009144 fast
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, record 22 of 22; the figures of the run with --record
   * - density variant, build D
     - hesdin_bp
     - signoff run signoff/hesdin_bp_density.toml --only drc -j 2 within make signoff-continue, build C's Metal5 rows pending
     - not timed
     - not timed
     - not timed
     - not run
     - 1 (TM2.c, pending)
     - SIGNOFF FAIL: nothing fails under the pending rows M5.j and M5Fil.h (Metal5 37.56%, windows 29.72% to 44.25%); the rows are removed
   * - density variant, build D, Metal5 rows removed
     - hesdin_bp
     - signoff run signoff/hesdin_bp_density.toml --only drc -j 2, signoff/pending as in 8357373
     - not timed
     - not timed
     - not timed
     - not run
     - 1 (TM2.c, pending)
     - OPEN on TM2.c alone (TopMetal2, the chip's layer); every rule on the top's own layers passes
   * - CI trial
     - both
     - .ci/run on a clean checkout of commit 8357373, empty HOME
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - pass in 16 min 17 s beside the top's density variant at two threads; the broken read-port copy caught by the full-rate run; mutants with both benches: survivors 24 and 28, control survivor 106
   * - own checks, build D
     - both
     - make own-checks within make signoff-continue
     - +0.106 slow func and capture (flat); +2.162 fast
     - 0
     - +0.024 slow, +0.009 fast (flat)
     - 0
     - 0
     - FAIL on flat timing's clock spread alone: 0.674 ns against 0.600 at the slow corner in every mode (0.417 ns fast); strict antenna deck on the final GDS PASS (2 gates standing at 201.1, no SRAM input marked); port diodes PASS with 3,648 SRAM inputs; the rest as listed in run record Clean Build D, section 12
   * - timing with the fill grounded, build D
     - both
     - make fill-timing within make signoff-continue
     - top -0.030886 slow func and capture; tile passes
     - top -0.0504 over 6 endpoints
     - top +0.075 slow (flat)
     - not run
     - not run
     - FAIL: top setup -0.0309 ns from u_bist_access.bist_active into u_read_crossbar.g_queue[7] (6 endpoints), slew 2.603 ns against 2.507 at place7877/A and ANTENNA_90/A; flat timing spread 0.691 ns slow

2. Records
==========

The records of the runs are these files in this folder:
``placement_outline.rst`` (outlines 1 and 2), ``bench_first.rst`` (first
integration of the bench) and ``bench_ci_trial.rst`` (the bench in a trial
of the CI script on a clean checkout of commit af8a54a), whose section 5
also gives the bench and mutants run of commit 390ac94,
``bench_mutants_coverage.rst`` (the added tests and the survivors),
``first_full_pass.rst`` (both levels through routing on outline 3 and the
tile's sign-off) and ``own_layout_checks.rst`` (the project's own layout
and flat timing checks), ``own_simulation_checks.rst`` (reset X, scan shift
and idle power), ``top_congestion.rst`` (the top's floorplan runs that led
to outline 4) ``top_second_pass.rst`` (the top's builds on outline 4,
its ECO and its second whole sign-off run), ``top_third_pass.rst`` (the
BIST change, the rebuild of both levels on the current machine, the
top's third layout and the clock-tree trials) and ``top_fourth_pass.rst``
(the designed clock distribution, the ECO loop, the top's fourth layout,
the tile's repeat build and the CI time) and ``top_fifth_pass.rst`` (the
BIST placement and bus steps, the trunk's sub-taps and inner-gate feeds,
the ECO's drive passes, the top's fifth and sixth layouts, the tile's
repeated sign-off, a tile clock trial and the mutants of the main bench)
and ``top_seventh_pass.rst`` (the clock trim and repair passes, the top's
seventh layout and its sign-off, and the six mutants that the main bench
misses), ``flat_reset_path.rst`` (the reset path in flat timing and
the tile's reset tree pass), ``antenna_tile_inputs.rst`` (the stricter
antenna deck on the top and the tile's input diodes) and
``current_machine.rst`` (the clean build on the current machine, both
levels' sign-off, the correlation of the flow with sign-off, the own
checks, the repeat builds of both levels, the diode pass and the kit's
full DRC deck on the top, and the README's earlier status) and
``fill_stage.rst`` (the fill stage, the tile's fill and sign-off with it,
and the top's fill trial) and ``clean_build_d.rst`` (the SRAM input diodes, the tile's bench in CI,
Metal5 fill over the SRAMs, the drive margin, and build D from an empty
build folder) and ``reset_clear.rst`` (the reset through D of
the registers that drive a port or the other domain, STATUS.DRAINING, START
in BIST mode, the clear arcs in flat timing and the views at sign-off's
corner RC).
``signoff.csv`` is written by ``signoff run
--record`` and holds the figures of each level's last run with it: the
tile's of the clean build on the current machine (Rebuild on the Current
Machine, section 5) and the top's of build C at eaad1a2 (Reset Clear
Through D, section 17). ``correlation_bp_tile.txt`` and ``correlation_hesdin_bp.txt`` are
written by ``scripts/eco_correlation.py``.
