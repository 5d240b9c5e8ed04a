==========================================
Hesdin-BP Run Record: Top Fifth Pass
==========================================

1. Scope
========

This record covers the top's fifth and sixth layouts. Both add the BIST
placement and bus steps and three changes to the clock trunk, and the
sixth also aligns each clock branch by the middle of its register
arrivals. Both were built with the flow at eight threads from the fourth
layout's floorplan and I/O placement, whose inputs did not change. The
ECO gained drive passes after the loop. The sixth layout is the one that
``make`` builds from commit 27da4d2. The tile is the signed-off tile,
with its whole sign-off run repeated on the current RTL (section 7). Runs
were made with the machine's ``signoff`` 1.6d.

The builds are listed below with the commits of their flow.

==========  ======================================================  ==========
Layout      Flow                                                    Commit
==========  ======================================================  ==========
Fifth       placement to the ECO loop (two rounds), then the        11b6d83,
            drive pass in its first form                            7cc1e95
Sixth       clock stage to the ECO loop (two rounds) from the       8a9b3bd,
            fifth's placement, then two drive passes                27da4d2
==========  ======================================================  ==========

2. Clock Trunk
==============

The fourth layout's sign-off run and the trunk's logs showed three faults
of the trunk as built (Top Fourth Pass, sections 5 and 9).

* The centre tap drove the eight root gates and two register buffers, 10
  loads against a fanout limit of 8.
* The ungated registers were split by the side of the centre tap only.
  ``u_bist_access.bist_hold`` and ``bist_active``, 60 to 230 um west of the
  tap, hung on a leaf of the west branch, whose tree first ran 1.9 mm
  west. That gave 434.6 ps of clock slew at the typical corner. The east
  branch held one register (``u_clock_control.drain_enable``) behind 23
  balance stages.
* The tree builder hung each inner gate (``u_cg_dout``, ``u_cg_bank``, the
  accumulate read gates) at a leaf of its parent's tree. The leaf buffer of
  ``g_dout[3]`` stood 2 mm from the gate, and the gates' registers arrived
  up to 0.82 ns after their parent's.

``flow/scripts/top_clock.tcl`` now gives the centre tap two sub-taps, each
with half of the root gates, by the position of their loads, and of the
register buffers. Each group of inner gates within 400 um of each other
gets a feed from its root buffer, with repeaters at most 400 um apart,
and the parent's registers get a buffer of their own. The ungated
registers form a middle group within 400 um of the tap and a group on each
side beyond it, and a side with fewer than eight registers joins the
middle. ``flow/scripts/clock_balance.tcl`` pads each branch's registers and
inner gates to the latest of them. For the sixth layout it aligns each
branch by the middle of its earliest and latest registers rather than by
its mean, since the spread across the die is set by the ends of the
branches.

Arrivals after the clock stage were read as in Top Fourth Pass, section
2.1 (placement parasitics, ``func``, the tiles' registers as the pin's
arrival plus the tile's earliest and latest insertion).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Fourth
     - Fifth
     - Sixth
     - Sixth, fast
   * - Spread across top and tiles
     - 1.093 ns
     - 0.825 ns
     - 0.717 ns
     - 0.576 ns
   * - Latest top registers
     - 3.996 ns (read crossbar)
     - 3.728 ns (drain engine)
     - 3.621 ns (BIST port registers)
     - 1.948 ns
   * - Balance stages
     - 136
     - 277
     - 275
     -
   * - Setup after the stage's repair
     - -0.780 ns
     - -0.499 ns
     - -0.597 ns
     -
   * - Hold buffers
     - 1,123
     - 1,057
     - 1,062
     -

The inner gates now arrive early rather than late (0.26 to 0.79 ns before
their parent's registers), and the balance pads them, which doubles the
balance stages. The stages stand for the tile's insertion delay, which the
top's branches must match, and they are discussed in section 9.

3. BIST Read-Back and Bus
=========================

``flow/scripts/bist_place.tcl`` runs after global placement and before the
scan chains are stitched, so that the chains follow the moved registers.
``flow/scripts/bist_bus.tcl`` runs after the global-route repair. Their
lines from the fifth layout's logs::

   [INFO FLW-0956] BIST read-back: 200 registers moved, column registers by up
   to 1743 um, 676 cells followed, 0 bank registers brought back into their strips
   [INFO FLW-0957] BIST read-back: channel 2 rows 1301.21 to 1406.16 um, input
   stage at 2123.74 1844.08 um
   [INFO FLW-0976] added 951 BIST bus repeaters under the banks' pins
   [INFO FLW-0977] BIST bus after repair: worst slew 0.129 ns at
   u_fbank5.u_macro/B_BIST_ADDR[7], worst setup slack 3.093 ns at
   u_fbank0.u_macro/A_BIST_REN

The sixth layout's bus ended at 0.128 ns of slew and +2.872 ns. The path
from ``bist_en`` into the ``BIST_MEN`` registers, -1.253 ns on the fourth
layout, no longer appears among the misses of either layout at any stage.

4. Flow Stages
==============

The stages of both layouts are listed below with the flow's own slack, on
its placement or global-route estimates and with the scan controls free.

=========================  ==================================  ==================================
Stage                      Fifth                               Sixth
=========================  ==================================  ==================================
Placement                  ideal clocks, setup -1.81 ns        as the fifth
Clock tree and repair      setup -0.499 ns, 1,057 hold         setup -0.597 ns, 1,062 hold
                           buffers                             buffers
Global routing             overflow 0, 4,667,875 um; after     overflow 0, 4,666,464 um; after
                           repair setup +0.020 ns, hold        repair setup +0.035 ns, hold
                           -0.039 ns                           +0.049 ns
Detailed routing           0 violations, 4,091,369 um          0 violations, 4,091,838 um
=========================  ==================================  ==================================

5. ECO
======

The loop of ``flow/scripts/eco_timing.tcl`` ran two rounds on each layout,
each timed in every mode at the slow and fast corners on sign-off's own
extraction (Top Fourth Pass, section 4). Its figures for the worst mode
and corner:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Round
     - Fifth setup
     - Fifth hold
     - Fifth misses
     - Sixth setup
     - Sixth hold
     - Sixth misses
   * - 0, routed
     - -0.910 ns
     - -0.067 ns
     - 387
     - -0.811 ns
     - -0.044 ns
     - 413
   * - 1
     - -0.665 ns
     - +0.007 ns
     - 84
     - -0.343 ns
     - +0.013 ns
     - 103
   * - 2
     - -0.730 ns
     - -0.033 ns
     - 82
     - -0.192 ns
     - +0.033 ns
     - 76

On the fifth layout the loop stalled on one path from ``fp_tvalid`` into
``u_footprint_feeder.mask_high_q[0][1]``. Two weak drivers on it had long
routed nets that cross bank row 1, a ``sg13g2_buf_1`` (``fanout14562``)
driving 219 fF with 1.13 ns of slew and a ``sg13g2_nor2_2`` driving
135 fF with 1.01 ns. The repair's own timing put the path at +0.058 ns
after round 2, and the extraction at -0.730 ns. Repair estimates every
net that it changes from its Steiner tree, which runs straight across the
bank, while the routed net goes around it. The remaining slew misses were
nets from the tiles' ``ac_addr`` outputs to the accumulate pipelines, which
repair did not buffer.

The drive pass (``ECO_DRIVE``) follows the loop from its kept database. It
judges every driver on the extracted parasitics. On a net over a slew or
capacitance limit in any scene, or on a failing setup path with an edge
slower than 0.5 ns, it sizes the driver up to the strongest cell of its
kind and gives a gate, macro pin or port a ``sg13g2_buf_8`` at its output,
with the antenna diodes away from the driver moved behind it. These cells
are held from the repair that follows. Its first form (commit 7cc1e95)
took the fifth layout from -0.734 ns to -0.075 ns of setup (one endpoint,
``u_fbank7`` B_ADDR[2]) and from -0.033 ns to +0.044 ns of hold. It left 59
slew pins, all on antenna diodes that had stayed on the driver's net
beside the far loads, and three SRAM ``DOUT`` pins over their 64 fF limit.
Its second form takes those too (commits 79169c8 and 744be65, the latter
a fix of the name lookup that let the first run of the second form touch
only 2 of 20 nets).

The second form with the clock step (``ECO_DRIVE=2``, commit cee88dc) is
the pass that ``make`` runs, twice since commit 27da4d2. On the sixth
layout, from the loop's round 2, its first run printed::

   [INFO FLW-0991] round 1: 1 drivers sized up and 20 buffers added on slow
   routed nets, 20 nets over a limit
   [INFO FLW-0992] round 1: 4 clock buffers added before far sinks

and its extraction gave the figures below, for the worst mode.

==========================  ======================  ======================
Class                       Before (loop round 2)   After the drive pass
==========================  ======================  ======================
Setup, slow                 -0.185 ns, 2            +0.079 ns
Hold, slow                  +0.033 ns               +0.055 ns
Hold, fast                  +0.033 ns               -0.078 ns, 3
Slew, slow                  74 pins                 0
Capacitance                 0                       0
Port skew at ``clk``, slow  0.311 ns (shift)        0.312 ns (shift)
==========================  ======================  ======================

The three hold misses at the fast corner are the read crossbar's FIFO
registers ``u_read_crossbar.g_queue[2].u_fifo.bank_q``, launched from
``u_tile1``, whose clock comes 0.219 ns later through one of the four new
clock buffers (``eco_clock1_2``). The pass's hold repair ran on estimates
before those nets were routed and did not see them. The whole sign-off
run on this state found them too, with 159.76 ps of clock slew at the
typical corner on two pins (section 8).

A second drive pass from that database (commit 27da4d2) printed::

   [INFO FLW-0990] round 0: 3 misses, worst setup and hold 0.0793 -0.0778 ns
   [INFO FLW-0991] round 1: 0 drivers sized up and 0 buffers added on slow
   routed nets, 0 nets over a limit
   [INFO FLW-0992] round 1: 1 clock buffers added before far sinks
   [INFO FLW-0990] round 1: 0 misses, worst setup and hold 0.0793 0.0324 ns

which closed every class that the ECO reads: setup +0.079 ns at the slow
corner, hold +0.055 ns slow and +0.032 ns fast, no slew or capacitance
pin over, and port skew within its limits.

6. ECO Against Sign-Off
=======================

The ECO's last report on the final layout (the second drive pass, round
1) and the whole sign-off run on it (section 8) compare as below, for the
worst mode and corner of each class.

==================================  ======================  ======================
Class                               ECO, last report        Sign-off
==================================  ======================  ======================
Setup, slow                         +0.0793 ns              +0.0781 ns
Hold, fast                          +0.0324 ns              +0.0324 ns
Hold, slow                          +0.0553 ns              +0.0553 ns
Slew, slow                          0 pins                  0 pins
Capacitance, slow and fast          0 pins                  0 pins
Port skew at ``clk``, slow, shift   0.3115 ns               0.3115 ns
Port skew at ``clk``, fast          0.1587 ns               0.1587 ns
==================================  ======================  ======================

The ECO's scenes hold the slow and fast corners only, so it does not read
the typical corner's hold, clock slew or port skew, and it does not read
recovery as a class of its own.

7. Tile Sign-Off Repeated
=========================

The tile's whole run reads the top's bench, which changed with the BIST
RTL of commit 790c78b, so the top's ``levels`` check failed on the fourth
layout. ``signoff run signoff/bp_tile.toml --record -j 4`` was repeated in
the working tree at commit 989c9a4, on the tile's unchanged layout. It
ended::

   SIGNOFF PASS bp_tile: 28 passed; not applicable: frozen, macros,
   rebuilt, levels, faults, record

Its 19 recorded figures are equal to those of the tile's earlier
``--record`` run, so ``runs/signoff.csv`` did not change (setup +0.136 ns,
hold +0.049 ns, wire length 1,417,300 um, 26,543 synthesized cells).

8. Whole Sign-Off Runs
======================

Three whole runs of ``signoff run signoff/hesdin_bp.toml`` were made at
eight cores, each on the layout in ``build/flow/hesdin_bp`` at the time and
with the tile's report of section 7.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Layout
     - Verdict
     - Items not passed
   * - Fifth, first drive pass
     - SIGNOFF FAIL, 27 passed; failed: record; open: slack, clocks,
       electrical
     - setup -0.075 ns at ``u_fbank7`` B_ADDR[2] from
       ``u_bist_access.bist_active``; 59 slew pins (antenna diodes, worst
       3.43 ns) and 3 SRAM ``DOUT`` pins over 64 fF; clock slew 247.8 ps
       at the typical corner at ``bist_dout[0]`` (13 pins). The record
       check failed because the run had no ``--record``.
   * - Sixth, first drive pass
     - SIGNOFF FAIL, 27 passed; failed: electrical; open: slack, clocks
     - hold -0.078 ns fast and -0.010 ns typical into the read crossbar
       FIFO (section 5); clock slew 159.76 ps at the typical corner at
       ``u_footprint_feeder.sample_q[0][5]`` (2 pins). Electrical failed
       only on its pending row, under which nothing failed any longer.
   * - Sixth, final (``--record``)
     - SIGNOFF FAIL, 28 passed; failed: slack; open: clocks
     - clock slew 159.74 ps at the typical corner at ``u_footprint_feeder.sample_q[0][5]`` (2 pins). Slack failed only on its pending row, which no longer covered a miss and was removed after the run.

On the final layout:

* Passed: lock, design, size, structure, equiv (6 of 6), placement,
  antenna, crossings, parasitics, electrical (28 of 28), bench (15 of 15),
  corners, power (146.3 mW on the workload at the typical corner),
  coverage, grid, routing, exceptions, constrained, sdc, macros, gatesim
  (22 of 22), IR (0.064% on VSS, 0.057% on VDD), rtl, LVS (11 of 11),
  mutants (27 of 30 and 19 of 20 with the second bench), DRC (the kit's
  main rules, 590 rules without a marker), levels (the tile's report of
  section 7) and goals (die area 8,102,160 um2 at its goal, update rate
  3.132).
* Slack: every item met. Setup +0.078 ns at the slow corner in func and
  capture (``dr_tready`` into the drain engine), hold +0.055 ns slow,
  +0.097 ns typical and +0.032 ns fast, recovery +0.126 ns in capture
  from ``rst_n``.
* Clocks: port skew at ``clk`` 0.285 ns slow, 0.209 ns typical and
  0.159 ns fast in func, 0.312 ns in shift against 1.2 ns, ``axil_clk``
  0.057 ns; mean ``clk`` arrival at the port registers 3.086 ns at the slow
  corner; clock slew 159.74 ps at the typical corner on 2 of 3,699 pins.
* Wire length 4,101,611 um, 24,954 placed cells, 491,222 um2 of standard
  cells.

9. Balance Stages and the Tile's Insertion
==========================================

The top's branches reach their registers 1.8 to 2.5 ns after the pin at
the slow corner, and the tiles' registers 1.4 ns (pin) plus 1.51 to
2.05 ns (the tile's own insertion). The balance stages make up the
difference, about 1 ns on every top branch, and with the inner gates fed
early they number 275 on the sixth layout, up to about 25 on one branch.
They are balance delay rather than a trunk, but their count follows the
tile's insertion, which the top cannot change. The way to remove most of
them is a shorter tree inside the tile.

A trial of the tile's clock stage was made on a copy of the signed-off
tile's placement (``build/flow/bp_tile_clk``, four threads), with
arrivals read on each stage's database with placement parasitics. Nothing
in the repository was changed by it.

.. list-table::
   :header-rows: 1
   :widths: 36 22 12 15 15

   * - Tree
     - Slow min / mean / max
     - Spread
     - Fast mean
     - Typical slew
   * - Stock builder, buffers 100 um apart (signed off)
     - 1.653 / 1.802 / 1.967 ns
     - 0.313 ns
     - 0.849 ns
     - 118 ps
   * - Stock builder, buffers 300 um apart
     - 1.347 / 1.509 / 1.601 ns
     - 0.254 ns
     - 0.718 ns
     - 123 ps
   * - Trunk of four ``buf_16`` stages to a 4 x 4 grid of taps, each gate
       at the centre of its registers, the largest gates on the quadrant
       taps, the builder below the taps only
     - 1.036 / 1.304 / 1.398 ns
     - 0.361 ns
     - 0.617 ns
     - 123 ps

The stock tree is long because the builder makes binary trees that carry
two buffers on each of their first levels at 100 um spacing, and adds 35
delay buffers to match its deepest gated branch, so an ungated register
sits behind 11 stages. The trunk would take about 0.5 ns off the tile's
mean insertion, which is about half of the top's balance delay. It was
read at the clock stage only: routing, sign-off and the top's balance
against it were not tried, and its spread after routing is unknown (the
stock tree's widened from 0.313 to 0.54 ns between these two readings).

10. Mutants by the Main Bench
=============================

A release counts the main bench alone, which catches 24 of the 30 drawn
mutants at the top (80%, against 85%) and 18 of the 20 in control logic
(90%, against 70%). The mutants it misses are 11, 24 and 28, which the
second bench misses too, and 8, 26 and 29, which only the second bench's
checkers at the clock-gate pins catch. Each of them, and control mutants
99 and 106, was applied by hand to a copy of the RTL, and the main bench's
eleven runs were made on each. All 99 runs passed. A probe inside the
copy, outside the repository, showed why.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Mutant
     - What the ports see
   * - 24
     - Tile 3's busy bit is dropped from ``accumulate_busy``. When tile 3
       sends its last contribution, the sequencer cannot leave its active
       state until four cycles later, one cycle after that contribution
       is written, so the bit never decides a cycle. In no run, including
       the runs where tile 3 finishes last, did the busy signal alone hold
       the block.
   * - 11, 26
     - A register loses its reset. The design differs only from the start
       of a reset to the next clock edge. The clock gates are open during
       reset, every reset lasts at least 6 cycles, and the specification
       requires the clocks to run during reset (section 8.3), so whatever
       reads these registers is still held in reset.
   * - 28
     - A bit of tile 2's odd-port count is stuck, so the count can never
       read 8, which only removes the stop at eight waiting words. In no
       run did that stop block a lookup alone, and tile 2's odd return
       queue held at most 4 words, against 9 needed to corrupt data.
   * - 8, 29, 99
     - The reuse entry that is replaced changes. The specification leaves
       the replacement order to the tile, so a port check of it would
       specify what the specification leaves free. Bank read counts,
       workload cycles (10,462) and the update rate (3.132) were equal to
       the design's.
   * - 106
     - An arbiter flag that only enables a clock gate loses its reset,
       which costs power and nothing at the ports.

The tests that the port-level view suggests (a reset in the middle of a
drain, tile 3 finishing last, back-pressure on the odd read port) are in
the bench already, in its resets and contention runs. The bar of 26 of 30
by the main bench is therefore not met, and no change to the bench that
observes only the ports was found that meets it. The bench rules forbid a
bind into the design, and the design and the layout are not changed to
remove a mutant. A new generated case that makes tile 2's even reads wait
on other tiles while its odd reads do not might catch mutant 28, which
would give 25 of 30; it was not tried.

11. Own Checks
==============

``make -k flat-timing hold-buffers`` was run on each layout with sign-off's
own netlists and extraction of both levels, one corner and mode a session,
``make tile-channels tile-pin-pairs clock-gates`` on the sixth layout and
``make idle-power`` on the fourth layout, the sixth (first
drive pass) and the final layout.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Fifth, first drive pass
     - Sixth, first drive pass
     - Final
   * - Spread, slow
     - 0.948 ns
     - 0.945 ns
     - 0.945 ns
   * - Spread, fast
     - 0.424 ns
     - 0.472 ns
     - 0.472 ns
   * - Setup, slow, func
     - -0.075 ns
     - +0.049 ns
     - +0.049 ns
   * - Setup, slow, capture
     - -1.303 ns
     - -1.292 ns
     - -1.292 ns
   * - Hold, slow
     - +0.158 ns
     - +0.055 ns
     - +0.055 ns
   * - Hold, fast
     - -0.016 ns
     - -0.084 ns
     - -0.026 ns (11 endpoints from ``fp_tdata``)
   * - Hold buffers, top
     - 4.47%
     - 4.47%
     - 4.50%
   * - Idle to full-load power
     - 2.44% on the fourth layout
     - 2.29%
     - 2.29%

The tile's hold buffers are 0.45% of its cell area. The tile channels are
11.84 um (at most 12), and 324 tile pin pairs lie at equal offsets on
Metal3. Every clock gate of both levels (77 in the tile, 52 in the top)
has its test enable on ``scan_en``. Idle power was read at the typical
corner from the workload run's load and idle windows, with both levels'
final netlists and the flow's SPEF.

The spread is set at its early end by the tiles' own registers and at its
late end by top registers behind the balance stages: the BIST bank data
registers on the fifth layout and the read crossbar's ``rd_valid[5]`` on
the sixth. At the clock stage, with placement parasitics, the sixth
layout read 0.717 ns; after routing the branches' own spread grew. The
capture miss is the one path that sign-off of either level leaves out:
from ``rst_n`` through the bypass of the reset synchronizer, the top's
reset wires and each tile's reset distribution to 1,461 tile registers,
bounded by one period. The fourth layout's record put its -1.333 ns on the
BIST input, and it was this path. The fast hold miss of the sixth layout
after its first drive pass is the read crossbar FIFO of section 5.

12. Open
========

* Clock slew at the typical corner is 159.74 ps on two clock pins of the
  feeder's ``sample_q`` registers, against 150 ps. The drive passes' clock
  step, which judges clock nets at the slow corner against 0.22 ns, did
  not take this net; why was not read. It is the top's only sign-off
  miss.
* The clock spread across top and tiles is 0.945 ns at the slow corner,
  against 0.6 ns, and worse than the fourth layout's 0.707 ns. The balance
  stands for the tile's 1.756 ns insertion with 275 small buffers; a
  shorter tile tree (section 9) is the way to both.
* Flat timing in capture misses by 1.292 ns on the reset path from
  ``rst_n`` into the tiles, and flat hold at the fast corner by 0.026 ns at
  11 top registers fed from ``fp_tdata``. Sign-off of each level meets both.
* The main bench alone catches 24 of 30 mutants at the top, against 26 at
  a release (section 10).
* The fourth layout's setup miss from ``bist_en``, its hold and recovery
  misses, its electrical misses, the centre tap's fanout and the clock
  slew at ``bist_hold`` are closed on the sixth layout.
* Not run on the sixth layout: the top's scan shift simulation, the kit's
  extra DRC rules and density at the top, and ``make handoff`` and
  ``make signoff`` from a clean checkout.
