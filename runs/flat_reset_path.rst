===============================================
Hesdin-BP Run Record: Reset Path in Flat Timing
===============================================

1. Scope
========

Flat timing of the seventh top layout with the signed-off tile missed in
capture at the slow corner by 1.294 ns, from ``rst_n`` to the reset pins of
1,461 tile registers (run record Top Seventh Pass, section 5). This record
reads the path out, gives the two attempts made on the tile's reset tree
and the runs that judge the second. Runs were made with the machine's
``signoff`` 1.6d; the tile's ECO passes at four threads.

The attempts were built on a scratch copy of the signed-off tile's
databases (the tile of run record Top Fifth Pass, section 7), with the
seventh top layout as it was signed off. Flat timing ran
``scripts/flat_timing.tcl`` on the seventh top's sign-off netlist and SPEF
and on sign-off's export and extraction of each tile pass (the ECO's own
extraction of its round).

2. The Path Read Out
====================

In capture, ``test_mode`` takes ``rst_n`` past the reset synchronizers, and
the top's constraints bound the path from the port to one period with
``set_max_delay -ignore_clock_latency`` after an input delay of half a
period. Flat timing, slow corner, capture, worst endpoint::

   3.750  3.750 ^ input external delay
   0.141  3.891 ^ rst_n (in)
   ...           top: two buf_16, the test bypass (nand2_2, a21oi_2),
                 five buffers to the tile's pin
   0.385  5.893 ^ fanout14867/X (sg13g2_buf_4)
   0.961  6.855 ^ u_tile1/input72/X (sg13g2_buf_1)     slew 1.070 ns
   0.440  7.295 ^ u_tile1/place8116/X (sg13g2_buf_8)
   0.591  7.885 ^ u_tile1/place8115/X (sg13g2_buf_1)   slew 0.667 ns
   0.560  8.445 ^ u_tile1/place8114/X (sg13g2_buf_1)
   0.004  8.449 ^ u_tile1/u_setup.stage_valid[1]$_DFF_PN0_/RESET_B
          7.155   required (7.500 max_delay, 0.345 ns recovery)
         -1.294   slack (VIOLATED)

The top takes 2.00 ns from the port to the tile's pin and the tile 2.56 ns
from its pin to the register. Each level's own run meets its part:

- The top's run, read with the same netlist, SPEF and constraints and the
  tile's slow Liberty view, ends the path at ``u_tile1/rst_n`` with a
  setup time of 0.979 ns from the view and +0.604 ns of slack.
- The tile's run times ``rst_n`` against the clock at each register: with
  the input delay counted from the clock at a reference register (1.844
  ns) and the capture clock at that register 1.670 ns after the edge, it
  meets recovery by +0.560 ns.

The view's setup time is the tile's internal delay less its clock
insertion, so the top's run credits the tile's 1.5 to 1.9 ns of insertion,
which the flat bound without clock latency does not. The tile's reset
tree, built against its own clocked check, was left weak: a ``buf_1``
input buffer driving 171 fF and two more ``buf_1`` levels.

3. Attempt 1: Reset Tree Sized Up
=================================

A new step of the ECO (``ECO_RESET_TREE`` in ``flow/scripts/eco_timing.tcl``)
walks the buffer tree from the ``rst_n`` port and sizes each buffer below
``sg13g2_buf_8`` to it, holding them through the repair. On the tile it
found 71 buffers and sized 68. The round routed 93 nets and met every mode
at both corners (setup +0.127 ns, hold +0.049 ns).

Flat timing in capture at the slow corner then read -0.496 ns on 1,062
tile endpoints. The ECO's hold repair had put a delay cell
(``hold8484``, ``sg13g2_dlygate4sd3_1``, 0.775 ns) in front of the input
buffer: the tile's constraints gave ``rst_n`` an early bound of 0 ns after
the reference register's clock, and the faster tree then missed removal at
the fast corner.

4. Attempt 2: Early Bound of the Tile's Reset
=============================================

The tile's ``rst_n`` comes from the top's core reset register
(``core_rst_q``) in every functional mode. Flat timing of the seventh top
at the fast corner in func reads 0.836 ns from that register's clock pin
to the tile's pin (clock to output 0.235 ns, the bypass gates and five
buffers). Attempt 2 budgeted 0.5 ns of it in the tile's constraints as
the early bound of ``rst_n`` (``set_input_delay -min 0.5``) and ran the
pass again from the signed-off tile. It sized the same 68 buffers, routed
92 nets and added no delay cell in front of the tree (setup +0.124 ns,
hold +0.049 ns in the ECO's own timing of every mode).

Flat timing with the seventh top passed in every mode at both corners
(table in section 6). The tile's whole sign-off run on it
(``signoff run signoff/bp_tile.toml -j 4``) ended SIGNOFF FAIL on one
check, the constraints' port budgets::

   FAIL  sdc  26 of 29 items passed
   input_delay/func: rst_n: [0.5, 3.75] ns against the mean clock arrival
   at slow_1p08V_125C (min at most 0, max at least 3.75)

and the same in shift and capture. The specification's port limits allow
no early bound above 0 on an input, so the bound was taken out again.
Every other check of that run passed, timing included.

5. Attempt 3: Tree Nets Held Through Hold Repair
================================================

Read on the extraction of attempt 2's tile with the tile's constraints as
they are (early bound 0), the reset tree meets removal at the fast corner
by +0.021 ns (``u_fetch.u_even_port.returned_valid``, behind the input
buffer alone). The delay cell of attempt 1 came from hold repair judging
the resized nets on estimates. The pass now also holds the tree's nets
(the port's net and each buffer's output net) through the repair, so that
no buffer goes onto them, and releases them after it; the round's
extraction then times removal on the routed tree. The constraints are
unchanged.

The pass ran again from the signed-off tile (commit 4dd67f5's step on the
scratch copy). It sized the same 68 buffers; hold repair found 5 endpoints
on its estimates and buffered 4 of them off the tree, as in attempt 2,
leaving the tree's one; the round routed 92 nets and met every mode at
both corners on its extraction (setup +0.124 ns, hold +0.015 ns).

6. Flat Timing of the Attempts
==============================

Flat timing with the seventh top, every mode and corner (worst figures of
each run; the reset path's own slack where it is not the worst):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Signed-off tile
     - Attempt 1
     - Attempts 2 and 3
     - Limit
   * - Setup, slow, capture
     - -1.294 ns (reset path, 1,461 tile endpoints)
     - -0.496 ns (reset path, 1,062 tile endpoints)
     - +0.074 ns; reset path into the tiles +0.176 ns
     - 0
   * - Setup, slow, func
     - +0.076 ns
     - +0.075 ns
     - +0.074 ns
     - 0
   * - Setup, fast, capture
     - not read
     - +1.904 ns
     - +2.191 ns
     - 0
   * - Hold, slow / fast
     - +0.039 / +0.009 ns
     - +0.039 / +0.009 ns
     - +0.039 / +0.009 ns
     - 0
   * - Removal at tile registers, fast, func
     - +1.162 ns
     - not read
     - +0.896 ns (attempt 2)
     - 0
   * - Clock spread, slow / fast
     - 0.585 / 0.365 ns
     - 0.585 / 0.365 ns
     - 0.584 / 0.365 ns
     - 0.6 ns

Attempts 2 and 3 gave the same figures in every one of the six runs. With
them the reset path takes 1.21 ns inside the tile (five ``sg13g2_buf_8``
levels, ``u_tile1/u_broadcast_feed.west_q[55]``) and meets the bound by
0.176 ns; the worst flat setup is again the func path ``scan_in[1]`` to
``u_tile0/u_view_queue.view_r0[3]``.

7. How the Pass Enters the Build
================================

``flow/Makefile`` runs the pass (``tile-reset``) after the tile's ECO
loop, and the tile's views are written twice: from the tile before the
pass (``6_layout``, into ``build/flow/bp_tile/views_layout``), which the
top's flow reads, and from the final tile (``build/flow/bp_tile/views``),
which the top's sign-off, the hand-off and flat timing read. The views
before the pass, written again, are byte for byte the views that the
seventh top layout was built against, so the top's flow keeps its inputs.
Views written from the final tile differ from them by a few picoseconds on
most arcs and by the reset pin's timing; a trial placement of the top
against them came out different (2,094 global placement iterations
against 2,108), which is why the top is not laid out against them. The
pass ends before the top's flow starts, so the top's GDS takes the final
tile.

8. Sign-off Runs
================

Whole sign-off runs on the scratch builds, each in its own output folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - Tile, attempt 2 (``signoff run signoff/bp_tile.toml -j 4``)
     - SIGNOFF FAIL on ``sdc`` alone (the early bound of ``rst_n``,
       section 4); 27 checks passed
   * - Top, seventh layout, GDS merged again with attempt 2's tile and
       its final views (``-j 8``)
     - SIGNOFF FAIL on ``levels`` alone, which read attempt 2's tile
       report (FAIL); 29 checks passed, every figure as in the seventh
       layout's run (setup +0.104 ns, hold +0.009 ns fast, port skew 0.331
       ns, clock slew 135.67 ps typical, power 146.3 mW)
   * - Tile, attempt 3 (``-j 4``)
     - SIGNOFF PASS, 28 checks; setup +0.124 ns (signed-off tile +0.136),
       hold +0.021 ns (+0.049), clock slew 74.12 ps, power 24.99 mW,
       wire 1,418,545 um (1,417,303), mutants 27 of 30 and 18 of 20, record
       passed against the recorded figures
   * - Top, seventh layout, GDS merged again with attempt 3's tile and
       its final views (``-j 6``)
     - SIGNOFF PASS, 30 checks, ``levels`` reading attempt 3's tile
       report; setup +0.104 ns, hold +0.009 ns fast, power 146.3 mW, wire
       4,104,609 um, as in the seventh layout's run

9. Open
=======

- These runs were made on scratch copies of the signed-off databases with
  the pass of commit 4dd67f5. ``make signoff`` from a clean checkout of
  that commit, which builds the tile with the pass and the top against
  the views from before it, was started and had not ended when this
  record was written; its figures replace these once it ends.
- The tile's hold margin falls from +0.049 ns to +0.021 ns, at the reset
  tree's removal check behind the input buffer at the fast corner.
- Of the project's own checks, flat timing and the hold buffer share
  (``make hold-buffers`` on attempt 3's tile: 172 delay cells, 0.46% of
  cell area, was 0.45%; top 4.68%) and the clock gates (``make
  clock-gates``: 77 gates in the tile, 52 in the top, 0 misses) ran on
  attempt 3's tile. The scan shift simulation of the top with it was
  started and stopped by a 30-minute time-out of the command before it
  ended, so it has no result; idle power was not run on it. The pass adds
  4 hold delay cells and resizes 68 buffers in each tile.
