=========================================
Hesdin-BP Run Record: Top Third Pass
=========================================

1. Scope
========

This record covers the rebuild of both levels on a new build machine, the
BIST bus change that the second pass called for (Hesdin-BP Specification,
section 11), the top's third layout on outline 4 and its whole sign-off
run, and the clock-tree trials that followed. Runs were made with the
machine's ``signoff`` 1.6d, OpenROAD-flow-scripts in ``$FLOW_HOME`` and
the pinned thread counts (four for the tile, eight for the top).

2. BIST Bus Change
==================

Commit 611c2b5 registers the BIST bus at the ports and adds a register for
each column of three banks on the read-back, for the reasons given in Top
Second Pass, sections 2 and 4: the combinational bus from the ports to the
24 BIST ports missed setup by 4.57 ns, and the read-back missed by 2.75 ns
on the first build. Read data now appears five cycles after the read, not
three (Hesdin-BP Interface, section 11).

* ``signoff run signoff/hesdin_bp.toml --only
  lock,design,bench,mutants,coverage,rtl`` on the new RTL: bench 15 of 15,
  coverage and mutants pass (24 of 30 by the main bench, as before); rtl
  could not run before a layout existed and failed on the missing
  database, as such a partial run does.
* ``make -C tests/unit/top bist_pins mutant_bist_guard``: the SRAM pin
  checker passes with 12 changes of BIST_EN at every macro, and the
  guard mutant (guard tied to 0) is caught by the same checker.

3. Tile Rebuilt
===============

``make -C flow tile-views`` rebuilt the tile from synthesis to its
hand-off views in 2 h 14 min (commit 005331d; the tile's RTL and flow are
unchanged since its sign-off at commit 317d74c). Its whole sign-off run
(``signoff run signoff/bp_tile.toml -j 4``) passed every check except
``record``: the routed wire length was 1,417,300 um against the recorded
1,386,500 um, 2.2% more, outside the 2% band. The rebuild on this machine
does not repeat the earlier machine's routing exactly. A second whole run
with ``--record`` wrote the rebuilt tile's figures to ``signoff.csv`` (verdict lines of
both runs in ``bp_tile_signoff.txt``): SIGNOFF PASS, setup +0.136 ns, hold +0.049
ns, wire length 1,417,300 um.

4. Top Build
============

``make -C flow top-views`` on the rebuilt tile views, flow of commit
611c2b5 (flow scripts unchanged from 3aa7fb2):

=============================  ==========================================
Stage                          Result
=============================  ==========================================
Clock tree and repair          setup -0.623 ns (scan enable into the
                               feeder's root gate, timed with scan free),
                               1,597 hold buffers
Global routing                 overflow 0; setup -0.140 ns (SRAM DOUT to
                               a BIST bank register), hold -0.120 ns
                               (``fp_tvalid`` to ``feeder_enable``)
Detailed routing               0 violations after antenna repair
ECO with sign-off parasitics   setup -0.231 ns, hold -0.121 ns before
                               routing again, 0 routing violations
Design area                    5,793,274 um2, 72% of the core
=============================  ==========================================

The flow reports time the level's SDC with ``scan_en`` and ``test_mode``
free, so their figures are not sign-off's.

5. Whole Sign-Off Run
=====================

``signoff run signoff/hesdin_bp.toml -j 8 --record`` at commit 611c2b5,
from a separate checkout, on the third layout after its ECO.

It ended::

   SIGNOFF FAIL hesdin_bp (not signed off): 26 passed; failed: levels;
   open: slack, clocks, electrical

* Passed: lock, design, size, structure, equiv, placement, bench (15 of
  15), crossings, antenna, grid, coverage, parasitics, power, corners,
  routing, macros, constrained, exceptions, sdc, gatesim (22 of 22), ir,
  rtl, lvs (11 of 11), mutants, drc (3 of 3, the kit's main rules;
  ``extra_rules = false``, density not checked) and goals.
* levels failed because the tile's sign-off report that it reads was that
  of the rebuilt tile's first run, which failed on ``record`` alone
  (section 3). Once the second tile run with ``--record`` had
  passed, ``signoff run signoff/hesdin_bp.toml --only levels`` in the same
  checkout, reading that run's report, passed.
* slack (46 of 57 items): setup -1.514 ns at the slow corner in func and
  capture, from ``u_bist_access.select_bank_q[8]`` to
  ``u_bist_access.column_q[0][7]``, 134 endpoints. The path runs through
  four ``sg13g2_buf_1`` and a ``nand2_1``/``nand3_1`` pair driving 137 to
  241 fF each, with slews up to 1.84 ns. Hold -0.026 ns slow, -0.080 ns
  typical and -0.154 ns fast, from ``fp_tvalid`` to
  ``u_footprint_feeder.feeder_enable`` (one or two endpoints in every
  mode); the flow's hold repair stopped there with RSZ-0064 at global
  routing and in the ECO. Typical-corner setup and recovery now pass:
  the BIST bus from the ports (-4.57 ns before) and ``rst_n`` in capture
  (-0.557 ns before) no longer miss.
* electrical: 454 pins over slew at the slow corner, worst
  ``u_abank2`` A_BIST_DIN[30] 2.598 ns against 0.595 ns, and 19 over
  capacitance, worst ``wire14440`` 469.5 fF against 300 fF. The ECO's
  ``repair_design`` found 277 slew, 50 fanout and 199 capacitance misses
  and inserted 250 buffers, but it sizes new nets on wire-load estimates
  (EST-0027), so the routed wires stay over the limits.
* clocks: port skew at ``clk`` 1.308 ns at the slow corner (594 of 998
  port registers over 0.5 ns; mean 4.459 ns, the feeder's
  ``sample_q[0][12]`` at 5.766 ns), 0.743 ns typical, 0.526 ns fast, and
  1.308 ns against 1.2 ns in shift. Clock slew passes.

Figures: ``signoff.csv`` (the top's rows) and ``hesdin_bp_signoff.txt``.

``make -k layout-checks reset-x scan-tile`` ran on the same layouts at
commit 9195de0 (its flow scripts differ from 611c2b5 only by the opt-in
step of section 6):

* Tile utilization 59.19% (58% within 2 points), channels 11.84 um, tile
  pin pairs, clock gates (77 in the tile, 52 in the top, none lost),
  four-state reset (8 runs, 5,348 cycles) and the tile's scan shift (four
  chains of 1,266 to 1,268 flops) pass.
* Hold buffers: tile 0.45%, top 6.71% of standard-cell area.
* Flat timing fails: setup -1.514 ns at the slow corner in func and
  capture (the read-back path above); hold +0.060 ns slow and -0.113 ns
  fast; clock spread 2.160 ns slow (top 3.894 to 6.055 ns, tiles 4.509 to
  5.212 ns) and 0.914 ns fast, against 0.6 ns.
* ``make -k scan-top idle-power`` at commit 9195de0: the top's scan shift
  passes through all eight chains (5,065 to 5,073 flops through the
  tiles, 916 to 921 in the top's own). The idle power ratio had not ended
  when this record was committed; its last figure is that of the first
  pass (Own Simulation Checks).

6. Clock Tree Trials
====================

Three findings came from reading the third layout's clock paths
(openroad sessions on its databases at the slow corner, outside the flow):

* The feeder's root gate ``u_cg_feeder`` (``sg13g2_slgcp_1``) drives a
  long wire of 0.25 pF with 1.55 ns of slew and about 1.0 ns of delay,
  which puts the feeder's input registers late. The tiles' root gates
  drive their tiles' clock pins with 0.61 to 0.63 ns of slew.
* The repeater step of ``post_cts.tcl`` never inserted a repeater: it
  looked the group buffer up by the name given to ``insert_buffer``,
  which appends a number, so each lookup failed (STA-0363, 142 warnings
  in the third build's clock-tree log) and only the group buffers stand.
  The script is unchanged; the step is dead code in every layout so far.
* The tree builder balances the registers against the tiles' insertion
  delay with chains of up to 30 ``buf_16`` delay cells at the roots, and
  the placement-based estimates in the flow put the mean clock arrival
  about 0.3 to 0.6 ns away from sign-off's extracted one.

Two trials started from the third build's placement in a separate work
folder (build/flow/hesdin_bp_g), with the same flow apart from the
change named:

=======================================  =================================
Trial                                    Result
=======================================  =================================
A buffer beside every clock gate whose   Clock tree only. Only the feeder's
output has loads beyond                  root gate qualified; the feeder's
CLOCK_WIRE_LIMIT                         port registers moved from 0.83 ns
                                         late to 0.77 ns early against the
                                         flow's mean, and ``bist_hold``
                                         stayed 0.9 ns late. Not kept.
``port_balance.tcl`` with                Through GDS without the ECO. The
PORT_SKEW_TARGET = 0.25 ns               step delayed 103 and moved 92
                                         port registers; the flow's
                                         spread went from -0.488/+0.862 to
                                         -0.234/+0.425 ns. Sign-off
                                         (``--only clocks,slack``): port
                                         skew 0.948 ns slow (541 of 998
                                         over), 0.514 ns typical, fast
                                         and shift pass. Without the ECO,
                                         setup -1.641 ns and hold -0.782
                                         ns (scan data into
                                         ``beat_q[2]``). Committed as an
                                         opt-in step (commit 9195de0).
=======================================  =================================

7. Not Run or Open
==================

* The BIST read-back from ``select_bank_q`` to the column registers,
  and the BIST bus into the banks, are driven through ``buf_1`` cells on
  long wires. The ECO's slew and capacitance repair works on wire-load
  estimates for the nets it creates; it needs routed or placement
  estimates for those nets, or a placement that keeps the select and
  column registers beside their banks.
* Port skew and the clock spread across top and tiles: the opt-in port
  step is not yet in a configuration, the feeder's root gate drives a
  long wire, and the tree's delay chains leave the top's arrivals 2.16
  ns apart at the slow corner.
* Hold from ``fp_tvalid`` into ``feeder_enable`` (-0.154 ns fast), which
  the flow's hold repair could not fix.
* The top's hand-off views (``make handoff``) were written by the flow
  (``make -C flow top-views``) but not copied to build/handoff in this
  pass.
* DRC of the top ran the kit's main rules only, as before.
