===============================================
Hesdin-BP Run Record: Top Routing Congestion
===============================================

1. Scope
========

The top's global routing overflowed on outline 3 (4,330 x 1,845 um, pin
channels of 180, 120 and 120 um), and the first full pass went on to
detailed routing with the overflow left in. This record gives the causes
found in the first pass's databases, the runs made from its synthesized
netlist to global routing, and the floorplan and placement changes that
followed. Every run was judged at global routing. Slack is at the slow
corner after the level's constraints are read again on the built tree,
with placement parasitics after the tree and global-route parasitics
after global routing. Hold is the worst of both corners.

The runs were made in their own folder (/var/cache/hesdin-bp/congestion,
one subfolder a run) with the ORFS stages run one at a time, four threads
a run. No detailed routing or sign-off was run.

2. Causes
=========

2.1 The Overflow Figure
-----------------------

The router restarts its extra iterations after it takes the wider rule off
one clock net, and its congestion report files are written within each
round. The figure of about 7,300 came from such a report early in a round
(7,815 at iteration 25 of one round). The first pass's own global routing
ended after five rounds of ten iterations with the lines below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal4          560778         77761           13.87%             1 /  2 / 246
   Total          2296605        585475           25.49%             4 /  5 / 307

The final report placed the 307 as follows.

==============================================  ==========  ========  ======
Place                                           Direction   Capacity  Over
==============================================  ==========  ========  ======
Over u_tile0, x below 300 um, y 878 to 972 um   vertical    0         150
West margin beside u_tile0                      vertical    11 to 17  37
Over the bank rows, at the edges of channel 2   vertical    0         81
Channel 2 at the edges of column 2              horizontal  20        33
Over the bank rows                              horizontal  13 to 22  6
==============================================  ==========  ========  ======

Detailed routing left its 1,606 violations in the same places: 821 over
u_tile0 west of x = 300 um and 700 over the bank rows, almost all Metal4
shorts against the tile's obstruction and the banks' supply pins.

2.2 West Margin
---------------

u_tile0 has 81 west pins on Metal3, from y = 101 to 930 um. Their
drivers stand in the west column above the tile row, so every one of
these nets runs down the 27.36 um margin on Metal2 and Metal4. With the
router's reserve (0.65 on Metal2, 0.15 on Metal4) the margin's four
gcell columns held 15, 17, 17 and 11 tracks, about 60 for 81 nets, and
the rest were sent down over the tile, where no vertical layer is open.
At 40 um the margin holds about 100.

2.3 Pin Channels
----------------

The nets over the banks and at the channel mouths were classified by the
registers, ports and bank pins at both ends of their combinational cone.
The table below counts the horizontal nets of the global routes that cross
the west edge of column 2 (x = 2,353 um) in each pin channel.

=======================  =========  =========  =========
Nets                     Channel 1  Channel 2  Channel 3
=======================  =========  =========  =========
All                      337        370        336
BIST read-back           30         190        117
BIST bus                 42         48         114
Footprint writes         5          20         0
Read returns to tiles    131        0          0
=======================  =========  =========  =========

The BIST read-back is the largest single load. Each bank registers its
selected port's DOUT, and all twelve banks' 32 bits meet in one AND-OR
tree per bit, which flat synthesis builds across columns. Its gates and
the 384 registers were placed toward the middle of the die. The DOUT
registers of the read path were drawn off their banks as well
(``u_read_crossbar.g_dout[4]`` stood at x = 1,170 to 1,375 um for F4 at
206 to 909 um), so their DOUT wires ran along the channels.

2.4 Tie Net of the Unused Bank Inputs
-------------------------------------

One low tie cell drove ``axil_bresp[0]`` and ``axil_rresp[0]`` and also
every bank's B_DIN, B_BM, B_WEN and A_REN and the tiles' tied inputs, 799
loads across the die. The tie sharing of the floorplan leaves a net alone
when it reaches a port. This net gave the first pass's worst slew.

.. code-block:: text

   net axil_bresp[0] iterms 799, driver _21685_ sg13g2_tielo
   u_fbank0.u_macro/B_DIN[0]               0.38   12.95  -12.57 (VIOLATED)

3. Changes
==========

The changes below are in the flow. Each fence and the margin are derived
in the comments of the scripts that set them.

* ``hesdin_bp/config.mk``: die 4,356 x 1,860 um (2.34 to 1). The margins
  beside the tile row are 40 um and pin channel 2 is 136 um. Global
  routing no longer allows congestion, so the flow's repair on global
  routes runs. The two placement hooks below are set.
* ``top_macros.tcl``: pin channels of 180, 136 and 120 um. The placement
  blockages over the tile channels and margins are removed.
* ``top_rows.tcl``: row pieces under 50 um are removed, which keeps cells
  out of the 40 um margins without a placement blockage.
* ``top_regions.tcl`` (new): each bank's DOUT and BIST read-back
  registers, with the port mux, are fenced into a strip of four rows (three
  under an accumulator bank) along its pin edge. Each accumulate pipeline
  is fenced into channel 3 under its bank. A fence takes the named cells
  and the combinational cells that feed only them or the bank.
* ``top_floorplan.tcl``: the cell loads of a tie net that reaches a port
  move to a tie cell of their own before the ties are shared out (793
  loads, 491 tie cells of at most eight loads).
* ``top_pre_global_place.tcl`` (new): the scan enable net is held from the
  timing-driven placer until global_placement returns.
* ``top_pre_detail_place.tcl`` (new): the fences are released before
  legalization.
* ``check_floorplan.py``: pin channels of 180, 136 and 120 um. It passed
  on run 5's placed and global-routed databases and missed on the first
  pass's placement (channel 2 of 120.07 um).

Three tool faults shaped the scripts. With any placement blockage on the
die, the global placer subtracted it from every fence's area and diverged.

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

With the fences in, the timing-driven placer's buffering stopped on the
scan enable net, and the placement check stopped on any region.

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin input204/X: wire step options empty
   Error: detail_place.tcl, 38 vector::_M_range_check: __n (which is 432) >= this->size() (which is 230)

4. Runs
=======

Each run started from the first pass's synthesized netlist. The table
below gives the global router's final overflow and slack in ns. A run
whose global routing ended with overflow stopped there (GRT-0116) and
had no repair on global routes. The first pass's slack at global routing
was taken without that repair.

=====  ===================================  ==========  ===============  ===============
Run    Change                               Overflow    After the tree   Global routing
                                                        setup / hold     setup / hold
=====  ===================================  ==========  ===============  ===============
pass   outline 3, 10 iterations a round     307         -0.091 / +0.011  -2.303 / -0.862
1      40 um margins, fences, no            24          -0.642 / -0.141  stopped
       timing-driven placement
2      1 with timing-driven placement       25          -0.241 / -0.004  stopped
3      2 with the bank select flags         34          -0.215 / -0.087  stopped
       fenced too
4      2 with channel 2 of 136 um           0           -0.390 / -0.117  -0.340 / -0.221
5      4 with the port tie split            0           -1.250 / -0.014  -1.118 / -0.173
=====  ===================================  ==========  ===============  ===============

Runs 1 to 5 routed with 20 iterations a round. Run 1 removed the
overflow over u_tile0 and its margin and left 24, all in channel 2 under
column 2 and on the bank edges beside it. Run 3's fence of each bank's
select, port and read flags did not help and was dropped. The read-back
nets across the west edge of column 2 went from 337 (pass) to 291 in run
4, so the fences did not shorten the read-back tree. Channel 2 took what
was left: at 136 um it carried 403 nets across that edge.

Run 5 is the flow as changed. Its global routing ended as below, and the
repair on global routes then ran.

.. code-block:: text

   Total          2383820        596001           25.00%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:52

The incremental routes after that repair left ten gcells with an
overflow of 1 (run 4: 36 gcells, 56), each in a channel or gap with
capacity, none over a bank or tile. Slew violations at global routing fell
from 879 in run 4 to 76 in run 5, with the worst at 1.95 ns on a shared
tie of u_abank3, against a limit of 0.38 ns.

The placement by module of run 5, with the remaining overflow, is
/var/cache/hesdin-bp/congestion/r5/hesdin_bp_r5_grt.png, and that of the
first pass, with its final overflow, is
/var/cache/hesdin-bp/congestion/base/hesdin_bp_base_grt.png.

5. Structure of the RTL
=======================

Three buses set most of what the channels carry, and placement cannot
shorten them. The changes below are proposed and have not been made.

* BIST read-back: 12 banks of 32 registers meet in one AND-OR tree per
  bit. In run 4, 291 of the 1,108 horizontal nets across the west edge of
  column 2 were read-back nets, 188 of them in channel 2. An OR of the
  three banks of each column in a module kept through synthesis and
  placed in the gap beside the column, and of the four column results at
  the north edge, would bring about 32 nets to each column edge.
* BIST bus: 74 bits (data, mask, address, read and write enables) reach
  24 ports. After buffering, 91 to 111 bus nets crossed each bank edge in
  channel 3 in run 4. One register stage for each bank row would cut the
  buffering but not the 74 tracks that each channel needs.
* Drain data: the four accumulate pipelines send 64 bits each to the
  drain's 4:1 mux, up to 139 nets across a bank edge in channel 3. Passing
  the word through the pipelines in a chain would carry 64.

The worst setup path after run 5's tree is ``accumulate_busy``, the OR of
the four tiles' ``ac_valid`` outputs and the pipelines' valid flags, into
``u_core_sequencer.state_q`` in the same cycle. It arrives from the tile
at 5.8 ns and crosses the die. Its slack was +0.31 ns in the pass and
between -0.24 and -1.25 ns in the runs. A registered busy flag would take
it off the cycle, and needs a proof that the state machine cannot leave
ACTIVE one cycle early.

6. Not Run or Open
==================

* Setup at global routing is -1.12 ns in run 5 (``accumulate_busy``,
  section 5) and -0.34 ns in run 4, where the worst path is u_abank3's
  B_DOUT into its read-back register: the bank's clock arrives 1.25 ns
  after the register's.
* Hold at global routing is -0.17 ns at the BIST inputs of the
  accumulator banks (MEN, ADDR) from the ``bist_*`` ports.
* 76 slew violations remain on shared ties whose eight loads lie up to
  350 um apart along a bank, and two capacitance violations.
* No detailed routing was run on the new outline, so the effect on the
  1,606 violations is not measured.
* The runs used the flow scripts and constraints as they stood before
  this change, with the tile views of the tile ECO. Later changes to
  ``post_cts.tcl`` and the scan settings were not in them.
* The specification gives the new outline as outline 4 (section 11).
* The pictures above were drawn by a script that was not committed, so
  they are not kept with this record.
