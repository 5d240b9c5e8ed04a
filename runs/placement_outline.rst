=====================================
Placement with the Recomputed Outline
=====================================

1. Cause
========

The first placement used the outline of the plan, which rested on 0.37 mm2
of tile cells. The first synthesis with scan gave 541,400 um2 of placed
cells in the tile, 85.2% of its 840.5 x 756 um core against the
specification's 58%. The tile's clock tree then found no free sites.

.. code-block:: text

   MISS tile utilization 85.2%, target 58% within 3 points
   [ERROR DPL-0036] Detailed placement failed.

The top missed 7.5 ns by 2.66 ns at the slow corner. One cause was the BIST
read-back mux over every SRAM output, which the RTL has since registered
beside each bank. The other was the loop from the request FIFO heads
through the bank arbiters back to the FIFO pop, which failed 107
endpoints by up to 2.36 ns with two wires of about 0.5 pF.

2. Outline
==========

The outline is recomputed from the first synthesis, as the plan allows
before RTL freeze. The tile's placed cells (85.2% of 840.5 x 756 um, or
541,400 um2) grow by about 10% in the clock tree and repair and must fill
58% of the core, which gives a core of 1.027 mm2. The die is to be about
2.5 times as wide as tall. Its width holds four tiles, three channels of
12 um and two side margins of 27 um. Its height holds the tile, the SRAM
strip of three 136.97 um bank rows, each with a 60 um pin channel under it
(591 um), and about 34 um at the north edge. Both conditions are met by a
tile of 1,010 x 1,025 um.

The resulting sizes are listed below.

=================================  ==========================  ==========================
Item                               First outline               Recomputed outline
=================================  ==========================  ==========================
Tile die                           845 x 765 um                1,010 x 1,025 um
Tile core (after row snapping)     840.5 x 756.0 um            1,005.6 x 1,020.6 um
Top die                            3,470 x 1,390 um (2.50)     4,130 x 1,650 um (2.50)
Tile pitch, channel                856.80 um, 11.80 um         1,021.92 um, 11.92 um
Side margins, west and east        27.36 um, 27.24 um          27.36 um, 26.88 um
Bank rows, bottom edge (um)        824.04, 1,020.60, 1,217.16  1,084.86, 1,281.42, 1,477.98
Pin channels under the rows        59.04, 59.59, 59.59 um      59.86, 59.59, 59.59 um
Logic columns, west and east       260 um each, 46 um gaps     180.96 um, 180.45 um
North margin                       35.87 um                    35.05 um
=================================  ==========================  ==========================

Each column of banks is centred over a tile. Every tile reads every
footprint bank alike, because the banks are interleaved on the low row and
column bits, so no tile reads one bank more than another. The footprint
banks are therefore grouped by read port: F0, F1, F4 and F5 serve port 0
and stand over ``u_tile0`` and ``u_tile1``, and F2, F3, F6 and F7 serve port
1 and stand over ``u_tile2`` and ``u_tile3``. Each accumulator bank stands
over its own tile. All banks keep orientation R0, where their pins face
the tiles. The rows snap to the 3.78 um row grid, so each pin channel comes
out up to 0.41 um short of 60 um. The banks are no longer kept out of the
gaps between them, which are now 319 um wide and hold the arbiters, the
DOUT registers and the accumulate pipelines.

3. Changes
==========

The following changes were made in the flow.

* ``bp_tile/config.mk`` and ``hesdin_bp/config.mk``: the new die and core.
* ``top_macros.tcl``: the tile pitch is the widest on the 0.48 um track grid
  that keeps the channels within 12 um, and the banks are placed by column
  over the tiles. Macros are still found by query.
* ``fastroute.tcl``: at the top the global router treated Metal5 over every
  tile and bank as blocked, because every layer below it is blocked there
  and Metal5 is the top routing layer. The routing range of the top now
  reaches TopMetal1 with all of its capacity withheld. This opened Metal5
  over the macros (1,034,063 resources against 493,333), and no signal was
  given TopMetal1. The detailed router is held to Metal5 by
  ``DETAILED_ROUTE_ARGS``, which has not been run yet.
* ``place_repair.tcl``: a repair stage on the detailed placement. It loads
  the slow corner only, reads the level's constraints again, runs
  ``repair_design`` and ``repair_timing -setup``, legalizes, and writes
  ``3_6_place_repaired.odb`` with its own log and a report of the ten worst
  endpoints.
* ``place_global_route.tcl`` and ``place_image.tcl``: a global routing trial
  on the repaired placement, and the layout pictures
  ``bp_tile_placed.png`` and ``hesdin_bp_placed.png``.
* ``check_floorplan.py``: a database from before the clock tree is held to
  58% / 1.10 = 52.7% and every later one to 58%, each within 3 points. The
  top is also held to an aspect ratio of 2.5 within 0.2 and to 60 um pin
  channels within half a row.

The flow ran as ``make -C flow tile-judge``, ``make -C flow top-judge`` and
``make -C flow tile-cts``, with four cores a run.

4. Results
==========

The repair stage reported the following lines.

.. code-block:: text

   bp_tile    [INFO FLW-0960] placed: slow WNS 0.000 ns, TNS 0.00 ns, 28296 cells, 542551 um2
   bp_tile    [INFO FLW-0960] repaired: slow WNS 0.000 ns, TNS 0.00 ns, 28296 cells, 542551 um2
   hesdin_bp  [INFO FLW-0960] placed: slow WNS -0.187 ns, TNS -0.42 ns, 17515 cells, 353509 um2
   hesdin_bp  [INFO FLW-0960] repaired: slow WNS 0.000 ns, TNS 0.00 ns, 17517 cells, 353545 um2

The floorplan check passed on both repaired databases and failed on the
first tile placement. The early sign-off runs on the repaired databases
ended in SIGNOFF PARTIAL at both levels, with lock, exceptions, constrained
and sdc passing.

.. code-block:: text

   utilization 53.1% (542551 um2 of cells in 1022514 um2 of core), before the clock tree target 52.7%
   die 4130.00 x 1650.00 um, 2.50 times as wide as tall
   MISS tile utilization 85.2%, before the clock tree target 52.7% within 3 points

The table below compares the first placement with the recomputed outline.
Slack is at the slow corner with ideal clocks and placement parasitics.
Overflow at global placement is the placer's estimate, and overflow at
global routing is the router's final figure. Cells exclude macros.

==========================  ===========  ===========  ==============  ==============
Figure                      Tile first   Tile now     Top first       Top now
==========================  ===========  ===========  ==============  ==============
Utilization                 85.2%        53.1%        (no target)     (no target)
Worst slack, placed         +0.27 ns     +0.20 ns     -2.66 ns        -0.19 ns
TNS, placed                 0            0            -304.66 ns      -0.42 ns
Worst slack, repaired       (not run)    +0.20 ns     (not run)       +0.014 ns
TNS, repaired               (not run)    0            (not run)       0
Overflow, global placement  4.9          6.8          2,259 to 2,675  1,009
Overflow, global routing    (not run)    0            (not run)       10,790
Worst slack, global route   (not run)    -0.61 ns     (not run)       -6.73 ns
Cells after placement       28,168       28,296       18,048          17,517
==========================  ===========  ===========  ==============  ==============

A first top run on the new outline, before the change to ``fastroute.tcl``,
reached -0.010 ns after repair, but its global routing overflowed by
66,726, with 6,041 mm of wire and a slack of -9.24 ns on the
routes.

The goal at this stage was a slow-corner WNS no worse than -0.375 ns after
repair. It is met at both levels. On global routes the tile reads -0.61
ns, and the top's figure means little until its routes are legal.

5. Worst Paths
==============

The ten worst endpoints of the tile after repair all lie in one cone of the
column setup unit. They come in pairs, listed below.

===========  ========================================================  =====  ==========  ==========
Slack (ns)   Endpoints (from ``u_setup.front_index[0]``)               Cells  Cell delay  Wire delay
===========  ========================================================  =====  ==========  ==========
0.203        ``u_setup.g_accumulator[2].column[44]`` and ``row[44]``    41     6.66 ns     0.04 ns
0.215        ``u_setup.g_accumulator[2].column[48]`` and ``row[48]``    40     6.65 ns     0.04 ns
0.230        ``u_setup.g_accumulator[0].column[45]`` and ``row[45]``    42     6.59 ns     0.05 ns
0.256        ``u_setup.g_accumulator[2].column[40]`` and ``row[40]``    41     6.60 ns     0.04 ns
0.274        ``u_setup.g_accumulator[0].column[47]`` and ``row[47]``    42     6.56 ns     0.05 ns
===========  ========================================================  =====  ==========  ==========

Logic depth dominates. ``front_index`` decides the row step, which selects
the operands of the three 49-bit adds. Its decode reaches the operand
muxes through five buffers that take 1.7 ns, and the carry chain of about
33 gates follows. On
global routes the same endpoints read -0.61 ns. The next cones are the
tile's ``base_x`` and ``base_y`` from ``tile_id`` (+0.31 ns), the divider
(+0.55 ns), the column terms ``a_term`` and ``b_term`` (+0.64 ns) and the
interpolator (+0.65 ns), all logic-bound.

The ten worst endpoints of the top after repair are listed below.

===========  ===============================  ===============================================  =====  =============================
Slack (ns)   Start                            End                                              Cells  Dominant
===========  ===============================  ===============================================  =====  =============================
0.014        ``fp_tvalid`` (3.0 ns input)     ``u_core_sequencer.views_discarded[15]``         28     logic, 3.77 ns after the port
0.067        ``fp_tvalid``                    ``u_core_sequencer.views_discarded[14]``         28     logic
0.117        ``u_fbank0`` ``B_DOUT[1]``       ``u_bist_access.g_bank[0].data_q[1]``            5      SRAM 5.59 ns, wire 0.30 pF
0.126        ``u_fbank4``                     ``u_bist_access.g_bank[4].data_q[1]``            5      SRAM access and wire
0.130        ``u_abank3``                     ``u_bist_access.g_bank[11].data_q[27]``          5      SRAM access and wire
0.131        ``u_fbank4``                     ``u_bist_access.g_bank[4].data_q[0]``            5      SRAM access and wire
0.131        ``u_abank3``                     ``u_bist_access.g_bank[11].data_q[26]``          5      SRAM access and wire
0.131        ``u_fbank0``                     ``u_bist_access.g_bank[0].data_q[0]``            5      SRAM access and wire
0.137        ``fp_tvalid``                    ``u_core_sequencer.views_discarded[13]``         28     logic
0.187        ``fp_tvalid``                    ``u_footprint_feeder.fp_tready``                 15     logic, 3.56 ns after the port
===========  ===============================  ===============================================  =====  =============================

The discard counter takes ``fp_tvalid`` through the framing check and a
16-bit increment in the same cycle, after 3.0 ns outside. The BIST
read-back registers sit up to about 700 um from the DOUT pins that they
sample, so after 5.59 ns of access a repair buffer and 0.30 pF of wire
remain in the cycle. The read path has moved off the list: the FIFO
registers have +1.18 ns, the SRAM inputs +0.47 ns and the tile read
returns +1.59 ns. The FIFO heads and arbiters of each port stay between its
banks, at most about 850 um apart, so no region or guide was added.

Tile outputs read 4.21 ns too early at the top with ideal clocks. The
tile's Liberty view from placement carries a ``max_clock_tree_path`` of
4.21 ns (its clock nets have no tree yet), and OpenSTA takes that off every
clock-to-output arc in an ideal-clock context although the arcs never
contained it. With 4.21 ns added back, the worst such path
(``u_tile0/ac_valid`` to ``u_core_sequencer.views_accepted[6]``) keeps
+0.40 ns, so no tile output fails at this stage.

6. Global Routing of the Top
============================

The router's final figures for the top are listed below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          251984        118666           47.09%             1 /  1 / 119
   Metal3          317904        202671           63.75%             3 /  1 / 540
   Metal4          255154         84599           33.16%             1 /  4 / 6963
   Metal5          645674        230311           35.67%             5 /  2 / 3168
   TopMetal1            0             0            0.00%             0 /  0 /  0
   Total          1470716        636247           43.26%            10 /  8 / 10790

Most of the overflow is vertical, where no vertical layer is open over a
bank or a tile (Metal2 and Metal4 are blocked, and TopMetal1 carries no
signal). Of this overflow, 2,678 is vertical over the tiles, 2,017
of it within 80 um of their north edge, and about 4,170 is vertical over
the bank rows. The nets there are mostly the buffered read returns into the
tiles' ``rd0_data`` and ``rd1_data`` pins, the unbuilt clock nets and tie
nets. Pin channel 1, 60 um high between the tile row and the first bank
row, carries the 256 return bits, the requests and the feeder writes, and
the router leaves it over the tiles on Metal5, coming back down through
blocked gcells. The slack of -6.73 ns on these routes comes from such
detours (for example a 0.22 pF net from ``dr_tready`` to the drain buffer,
+0.90 ns when placed) and says nothing yet about the logic.

7. Tile Clock Tree
==================

The tile ran through clock tree synthesis once (``make cts``, 75 s) and
completed. The tree has 398 buffers on the register net, 9 or 10 from the
root, and 44 on the net to the 85 clock gates. Repair added 120 hold
buffers. The
figures below are from the slow corner with the level's constraints read
on the built tree.

.. code-block:: text

   register clock arrivals (slow): 5242 pins, min 1.847, max 2.145, mean 2.015 ns
   worst slack max 0.09
   worst slack min 0.15
   utilization 60.4% (617487 um2 of cells in 1022514 um2 of core), final target 58.0%

The registers' arrivals spread by 0.30 ns. ``report_clock_skew`` reads 1.31
ns because it includes the enable check of ``u_setup.u_view_gate``, whose
clock pin sits 0.93 ns from the root. Cell area grew by 13.8% from
placement to the tree, against the 10% assumed in the outline.

8. Not Run or Open
==================

The following items were not run or remain open.

* No detailed routing was started, so ``DETAILED_ROUTE_ARGS`` of the top is
  untried.
* The top overflows by 10,790 at global routing. Pin channel 1 needs more
  horizontal room, or fewer wide buses across it, before routing can
  start.
* The tile's setup accumulator cone reads -0.61 ns on global routes.
* The tile's Liberty views come from placement, so their clock tree path
  is not that of a built tree. The top's clock tree needs views from the
  tile's tree.
* Only the tile ran through the clock tree. Hold was judged only there.
