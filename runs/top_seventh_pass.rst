============================================
Hesdin-BP Run Record: Top Seventh Pass
============================================

1. Scope
========

This record covers the top's seventh layout. It is the sixth layout (run
record Top Fifth Pass) with two clock trim passes added after the drive
passes of the ECO, both on the routed database. Nothing before the ECO
changed, and the tile is the signed-off tile. Runs were made with the
machine's ``signoff`` 1.6d and the flow at eight threads.

==========  ========================================================  ==========
Layout      Flow                                                      Commit
==========  ========================================================  ==========
Sixth       ECO loop (two rounds) and two drive passes                27da4d2
Seventh     the sixth, then two clock trim passes of one round each   2542a92
==========  ========================================================  ==========

2. Clock Slew on the Sixth Layout
=================================

The sixth layout's only sign-off miss was clock slew at the typical
corner, 159.74 ps against 150 ps on two feeder registers::

   slew/func/typ_1p20V_25C  fail  159.74 ps (at most 150),
   u_footprint_feeder.sample_q[0][5]$_DFFE_PP_/CLK; 2 of 3699 pins over

Their net was driven by a clock buffer that the first drive pass had put
before the far half of a leaf net's sinks. The buffer stood 166 um from
two of its four sinks, across a bank, with 0.21 pF of routed wire. The
drive passes' clock step judges clock nets at the slow corner, since the
ECO's scenes hold the slow and fast corners only. It took nets from
0.22 ns, and this net read 0.202 ns slow for 0.160 ns typical, a ratio of
1.26. The threshold is now 0.18 ns, which stands for about 143 ps
typical.

A third drive pass with the new threshold changed nothing. Its round 0
found no miss in the slow and fast scenes, so its loop did not run at
all. A pass with the clock trim (section 3) therefore runs its first
round in any case, and counts register clock pins at or over 0.18 ns of
slew at the slow corner as misses.

3. Clock Spread and the Trim
============================

The sixth layout's flat timing put the top's registers at 3.002 to
3.738 ns at the slow corner and the tiles' at 2.793 to 3.176 ns, a spread
of 0.945 ns against 0.6 ns. The tiles were the early end. The late end
was on the top's side, as read branch by branch on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Registers (sixth layout, slow corner)
     - Arrival
     - Cause
   * - 41 registers behind the drive passes' five clock buffers
     - up to 3.777 ns
     - a ``sg13g2_buf_16`` in series before far sinks, 0.17 to 0.40 ns each
   * - BIST bank data registers (12 inner gates of 32)
     - 3.395 to 3.727 ns
     - up to 8 balance stages before each gate
   * - read crossbar data registers (8 inner gates of 32)
     - 3.436 to 3.546 ns
     - up to 4 balance stages before each gate
   * - the top's other registers
     - 3.034 to 3.432 ns
     - the branches' own trees

The balance stages were set at the clock stage on placement parasitics
(``clock_balance.tcl``), where the sixth layout read 0.717 ns. Routing and
the drive passes' clock buffers moved the branches apart again.
``flow/scripts/clock_trim.tcl`` now mends this on the routed database, in
the ECO's first round of a trim pass (``ECO_TRIM``), on sign-off's
extraction at the slow corner:

* Each clock buffer of the drive passes that stands behind a buffer of
  the tree moves onto that buffer's input net, beside it, where that net
  has fewer than 8 loads (first trim pass only, ``ECO_SIBLINGS``).
* Each chain of balance stages, upstream chains first, loses stages from
  its head while its latest register arrives more than 0.45 ns
  (``TRIM_WINDOW``) after the earliest register of top and tiles, as long
  as its earliest register stays after that one.
* With the trim, a clock buffer that lies farther than half the net's
  reach from every one of its sinks moves to their centre.

The tiles' registers are counted from their pin's arrival plus 1.497 to
1.825 ns, the tile's insertion in the sixth layout's flat timing, the
same in all four tiles within 3 ps. The first pass's lines::

   [INFO FLW-0976] round 0: registers of top and tiles from 2.777 to 3.738 ns
   at the slow corner, a spread of 0.962 ns
   [INFO FLW-0972] clock trim: 5 clock buffers beside their drivers, 0 kept in series
   [INFO FLW-0975] clock trim: 42 balance stages taken out
   [INFO FLW-0976] round 1: registers of top and tiles from 2.777 to 3.356 ns
   at the slow corner, a spread of 0.579 ns

On the first pass's result the whole sign-off run ended SIGNOFF OPEN with
29 checks passed and one open. Setup was +0.044 ns, hold +0.031 ns at the
fast corner, and clock slew 194.66 ps typical on six feeder registers. Their
leaf buffer stood 1 mm from all six after its far sinks' buffer had moved
up. The clock step had skipped that net, since it splits a net's sinks at
half its reach and all six lay beyond. That is the third rule above, and
the second pass applies it. A second round in the first pass's session
stopped the global router (signal 11 in ``findNets``), so the second round
is a pass of its own, with a fresh session.

The passes after the drive passes, with the ECO's own figures on
sign-off's extraction of each round (worst mode and corner, slow-corner
register spread as the trim reads it):

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 10 14

   * - Pass
     - Change
     - Setup
     - Hold
     - Misses
     - Spread
   * - input (sixth layout)
     - none
     - +0.079 ns
     - +0.032 ns
     - 0 (2 slow clock pins)
     - 0.962 ns
   * - trim 1 (``5_7_trim``)
     - 5 buffers beside their drivers, 42 stages out, 1 clock buffer
     - +0.044 ns
     - +0.031 ns
     - 0 (6 slow clock pins)
     - 0.579 ns
   * - trim 2 (``5_8_trim``)
     - 3 stages out, 1 leaf buffer moved to its sinks
     - -0.105 ns
     - -0.010 ns
     - 3
     - 0.602 ns
   * - repair 1 (``5_9_repair``)
     - timing repair
     - +0.105 ns
     - -0.010 ns
     - 1
     - not read
   * - repair 2 (``5_10_repair``)
     - 1 delay cell before ``u_abank1`` ``A_BIST_BM[31]``
     - +0.105 ns
     - +0.009 ns
     - 0
     - not read

The second trim pass moved the feeder's leaf buffer 1 mm to its six
registers, which cleared their clock slew and made the core sequencer's
``state_q[0]`` 0.105 ns short of setup and one SRAM BIST mask pin 10 ps
short of hold at the fast corner. The first repair pass met setup. Its
second round stopped the router with signal 11 in ``addDirtyNet`` during
hold repair, so the repair is two passes of one round as well. Hold repair
had timed the BIST pin on Steiner estimates of the nets that it touches,
at +0.052 ns, and so left it. The second repair pass puts a
``sg13g2_dlygate4sd3_1`` before each endpoint that still misses hold on
the extracted parasitics and has more than 1 ns of setup slack in every
scene (``ECO_HOLD_DELAY``).

4. Sign-off of the Seventh Layout
=================================

The whole run ``signoff run signoff/hesdin_bp.toml --record -j 8`` on the
seventh layout ended::

   SIGNOFF PASS hesdin_bp: 30 passed; not applicable: frozen, rebuilt, faults, record

A first whole run on the same layout failed only ``clocks``, on the pending
row of the sixth layout's clock slew, which no longer covered a miss. The
row was removed and the whole run made again, which gave the verdict
above (``runs/hesdin_bp_signoff.txt``). Its figures against the sixth
layout's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sixth layout
     - Seventh layout
   * - Verdict
     - SIGNOFF FAIL (stale pending row), clocks open
     - SIGNOFF PASS
   * - Setup, slow corner (func and capture)
     - +0.078 ns
     - +0.104 ns
   * - Hold, slow / typical / fast
     - +0.055 / +0.097 / +0.032 ns
     - +0.039 / +0.102 / +0.009 ns
   * - Recovery in capture, slow
     - +0.126 ns
     - +0.126 ns
   * - Clock slew, typical corner
     - 159.74 ps on 2 of 3,699 pins
     - 135.67 ps, no pin over 150 ps
   * - Mean ``clk`` arrival at the port registers, slow / typical / fast
     - 3.086 / 1.970 / 1.350 ns
     - 2.887 / 1.845 / 1.266 ns
   * - Port skew at ``clk``, slow / typical / fast
     - 0.285 / 0.209 / 0.159 ns
     - 0.331 / 0.272 / 0.228 ns (at most 0.5)
   * - Mean ``axil_clk`` arrival, slow
     - 3.063 ns
     - 3.063 ns
   * - Slew and capacitance pins over a limit
     - 0
     - 0
   * - Cell area, placed cells
     - 491,222 um2
     - 491,884 um2, 24,974 cells
   * - Wire length
     - 4,101,611 um
     - 4,104,609 um
   * - Power, workload run
     - 146.3 mW
     - 146.3 mW
   * - IR drop, VSS / VDD
     - 0.064% / 0.057%
     - 0.064% / 0.056%
   * - Mutants (with the clock-gate pin bench)
     - 27 of 30, 19 of 20 in control logic
     - 27 of 30, 19 of 20 in control logic

LVS (11 of 11 items), DRC with the kit's main rules (590 rules, no
marker), antenna, routing, gate-level simulation, the bench, coverage,
levels and both goals pass. The mean ``clk`` arrival is now 0.18 ns
before the mean ``axil_clk`` arrival at the slow corner, against 0.02 ns
before. The crossings between the two clocks meet setup and hold in the
same run.

5. Own Checks
=============

Flat timing ran on sign-off's netlists and SPEF of the seventh layout's
whole run and of the signed-off tile, one corner and mode a session
(``scripts/flat_timing.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Sixth layout
     - Seventh layout
   * - Clock spread, slow
     - 0.945 ns (2.793 to 3.738 ns)
     - 0.585 ns (2.793 to 3.378 ns)
   * - Clock spread, fast
     - 0.472 ns
     - 0.365 ns
   * - Top registers, slow
     - 3.002 to 3.738 ns
     - 2.796 to 3.378 ns
   * - Setup, slow, func
     - +0.049 ns
     - +0.076 ns
   * - Setup, slow, capture
     - -1.292 ns (``rst_n``, 1,461 tile endpoints)
     - -1.294 ns (the same path)
   * - Hold, slow / fast
     - +0.055 / -0.026 ns (11 endpoints from ``fp_tdata``)
     - +0.039 / +0.009 ns
   * - Hold buffers, top
     - 4.50%
     - 4.68% (1,410 ``sg13g2_dlygate4sd3_1``)

The latest register is now the feeder's ``sample_q[3][15]``, on the
feeder's own register tree, which spans 2.866 to 3.412 ns by itself at the
slow corner (as the trim reads it); only balance stages are taken out, so
the trim cannot narrow a single tree. The tile's hold buffers stay at
0.45%, and the clock gates (77 in the tile, 52 in the top, every one with
its test enable on ``scan_en``) and the tile channels (11.84 um) pass.

The capture miss is a path that sign-off of either level leaves out in
part. In capture, ``test_mode`` takes ``rst_n`` past the reset
synchronizer to each tile's reset pin, and the constraint bounds the path
from the port to one period with ``set_max_delay -ignore_clock_latency``.
The tile's Liberty view times its reset pin against its clock pin, so
in the top's run the tile's own clock insertion (1.5 to 1.8 ns at its
registers) stays in the check, which the run meets. Flat timing counts
no clock latency at the tile's registers and misses by 1.294 ns. This
account was reasoned from the constraint and the views, and the tile's
reset-pin check in the top's run was not read out on its own. The miss
stays listed. (The path and both levels' checks of it were read out
afterwards: run record Reset Path in Flat Timing, section 2.)

The scan shift simulation (``make scan-top``) shifted a pattern through
all eight chains of the seventh layout's netlists, the tiles' included::

   SCAN SHIFT PASS: 8 chains of hesdin_bp, 0:5073, 1:5073, 2:5073, 3:5065,
   4:925, 5:923, 6:923, 7:923

The idle power check (``make idle-power``) read both levels' final
netlists with the flow's SPEF at the typical corner, with activity from
the workload run's load and idle windows::

   idle to full-load standard-cell power: 2.25% (limit 15%)
   IDLE POWER PASS: 2.25%

The sixth layout read 2.29%.

6. Mutants by the Main Bench
============================

A release counts the main bench alone, which catches 24 of the 30 drawn
mutants. Each of the six that it misses was built into the bench against
sign-off's own mutated netlist, with a trace of every output port
(``fp_tready``, ``dr_tvalid``, ``dr_tlast``, ``dr_tdata``, ``irq`` and the
AXI4-Lite outputs). In all eleven runs the trace of every mutant equalled
the unmutated design's in every cycle. The reasons read from the RTL are
given below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - Why the ports cannot show it
   * - 11
     - ``u_drain_engine.stage1_valid_q`` without reset. The drain's gate is
       open during the core reset and the register's input is already
       cleared, so it clears on the first clock edge of the reset. The
       reset timing (specification, section 8.3) requires both clocks to
       run for at least 8 cycles of reset.
   * - 26
     - ``u_tile3.u_broadcast_feed.west_q`` without reset. For the same
       reason: the tile's gates are open in reset and its input comes from
       tile 2's output, which the reset clears.
   * - 24
     - Tile 3's busy bit left out of ``accumulate_busy``. Tile 3's status
       takes as many cycles to reach the sequencer as its accumulate
       pipeline takes to empty after its last contribution, so the term
       never decides a cycle.
   * - 8, 29
     - Reuse-buffer choices of tile 2's odd read port. The results cannot
       change (specification, section 4, which leaves the replacement
       order to the tile); only the number of bank reads does.
   * - 28
     - The limit on words waiting in tile 2's odd return queue is lost.
       It shows only when more than 8 odd-row words wait at once. About
       70 contention-heavy views from a search script (not kept) held at
       most 6 there, and every drain matched the model.

A bound on cycles cannot separate 8, 28 and 29 either. On the contention
views they moved a block's end by a few cycles either way (1,709 cycles
unmutated against 1,699 and 1,707), and the only rate that the
specification gives, 2.5 updates a cycle on the workload, reads 3.132 with
10,462 cycles under every mutant. A bound fitted to these runs would be
fitted to the mutants. The main bench therefore stays at 24 of 30, a
listed miss.

7. Open
=======

* Flat timing in capture misses by 1.294 ns on the reset path from
  ``rst_n`` into the tiles (section 5).
* The main bench alone catches 24 of 30 mutants, against 26 at a release
  (section 6).
* The feeder's register tree spans 0.55 ns by itself at the slow
  corner, which leaves the flat spread 15 ps inside its limit.
* The hold margin at the fast corner is 9 ps at sign-off, at the BIST
  mask pin of ``u_fbank1`` (flat timing reads the same 9 ps).
* The kit's extra DRC rules and density were not run at the top.
* ``make signoff`` and ``make handoff`` have not run from a clean
  checkout, so release 1.0 has not been made.
