===============================
Hesdin-BP Integration Notes
===============================

1. Design and Views
===================

Hesdin-BP (``hesdin_bp``) is the cone-beam voxel backprojector of the
inspection CT reconstruction chip, delivered as a hard macro on IHP SG13G2.
It holds four instances of the hardened tile ``bp_tile`` and twelve
``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs, runs on ``clk`` at 7.5 ns and
``axil_clk`` at 15 ns, and is placed by the chip as one block. Its function
and ports are specified in Hesdin-BP Specification and Hesdin-BP Interface.

The block is not signed off: the tile's and the top's whole sign-off runs
on build D give SIGNOFF PASS, but flat timing misses on the clock
arrival spread, the top's release run fails on the main bench's mutants,
and the open items are listed in section 10. The runs named in this
document are the following.

==========================  ==============================================================
Run                         What it is
==========================  ==============================================================
Build D                     the steps of ``make signoff`` from an empty build folder:
                            the tile's flow with the checkout at d7cfcd8 to a33d2ec,
                            the top's flow from 6492946 and its last ECO passes,
                            fill and views at 5d7f04d to 3b221ff, commits that
                            change no file that the flow reads (Hesdin-BP Run
                            Record: Clean Build D, sections 1, 6, 7 and 9)
Build C                     the build before the SRAM input diodes and the Metal5
                            fill over the SRAMs, whose databases are gone
                            (Hesdin-BP Run Record: Reset Clear Through D, sections
                            6 to 18)
Top sign-off                the top's whole sign-off runs on build D, with
                            ``--record`` at 3b221ff, SIGNOFF PASS (Clean Build D,
                            section 11)
Tile sign-off               the tile's whole sign-off run on build D, SIGNOFF PASS
                            (Clean Build D, section 6)
Hand-off views              ``make handoff-views`` on build D's final databases,
                            with the scripts of section 1.2 (Clean Build D,
                            section 12)
Own checks                  flat timing, the strict antenna deck, scan shift, idle
                            power and the layout checks on the same databases
                            (Clean Build D, section 12)
==========================  ==============================================================

1.1 Views
---------

``make handoff`` rebuilds both levels to GDS and then runs
``make handoff-views``, which takes every view from the final databases as
they stand and writes them to ``build/handoff``. The views are listed below.
``MANIFEST.txt`` in the same folder gives each file's size, corner or mode,
checksum and the file it was made from.

======================================  ======================================================
File                                    Contents
======================================  ======================================================
``hesdin_bp.gds``                       top layout with the four tiles and twelve SRAMs in it
``bp_tile.gds``                         tile layout
``hesdin_bp.lef``, ``bp_tile.lef``      abstracts: outline, pins, obstructions, supply pins
``hesdin_bp_{slow,typ,fast}.lib``       timing models of the top at the three corners
``bp_tile_{slow,typ,fast}.lib``         timing models of the tile
``hesdin_bp.v``, ``bp_tile.v``          final netlists without physical-only cells
``hesdin_bp.pg.v``, ``bp_tile.pg.v``    the same with supply connections
``*_{slow,typ,fast}.spef``              parasitics at max, nominal and min RC
``*_{func,shift,capture}.sdc``          stand-alone constraints of each mode
``hesdin_bp_scan.txt``                  the eight scan chains of the top, flop by flop
``bp_tile_scan.txt``                    the four chains of the tile
``hesdin_bp_tile_pin_pairs.txt``        every tile-to-tile pin pair with offsets and layers
======================================  ======================================================

The corners are listed below.

=========  ======================  =============================================
Corner     Cells                   Parasitics
=========  ======================  =============================================
``slow``   1.08 V, 125 C           max RC, capacitance 1.12 times nominal
``typ``    1.2 V, 25 C             nominal RC
``fast``   1.32 V, -40 C           min RC, capacitance 0.88 times nominal
=========  ======================  =============================================

1.2 How the Views Are Made
--------------------------

The GDS files are the flow's final GDS of each level. The top's GDS merges
the tile's final GDS and the kit's SRAM GDS, and
``scripts/handoff_manifest.py`` fails unless it places four ``bp_tile`` and
twelve SRAM cells, each with layout.

The LEF and Liberty views are written by the flow (``make -C flow
tile-views`` and ``top-views``, ``flow/scripts/write_views.tcl``) from
sign-off's export of the final database, one corner in each OpenROAD
session, so that the fast view keeps the fast clock-to-output times. Each
corner's view reads sign-off's extraction at that corner's RC: max RC for
``slow``, nominal for ``typ`` and min RC for ``fast``, as sign-off times the
level. The constraints are read there without any driving cell on the
inputs, clocks included, and with ``scan_en`` and ``test_mode`` free, so
that one view holds the functional and the scan arcs. The clocks are
propagated with a source latency of 0, so each arc includes the block's
own clock tree. The top's views time its tiles by the tile's final views.
Each input's setup and hold in a view is one value, at an ideal edge, so
a slower edge at the pin costs the gate behind it time that the view
does not show: at the tile's ``scan_in[1]`` a 0.95 ns edge cost 0.41 ns
at the slow corner (Hesdin-BP Run Record: Reset Clear Through D, section
15). Sign-off times the block with a ``sg13g2_buf_4`` driving each
input; inside the block, the top's last ECO
pass sizes up the drivers of nets into the tiles' inputs whose slack is
under the slew at the pin, and the project's flat timing times the top
with its tiles' netlists (same record, sections 16 and 17).
The LEF is ``write_abstract_lef -bloat_occupied_layers``.

The netlists and SPEF come from sign-off's own export and extraction of
each final database (``signoff run ... --only parasitics``), with the kit's
OpenRCX rules and the via resistances that sign-off sets. Its slow and fast
files scale capacitance in the ``*C_UNIT`` header line (1.12 and 0.88 PF)
and keep resistance at nominal, so a reader must honour that line.

The SDC of each mode is written by ``scripts/handoff_sdc.tcl``. It
evaluates the project's constraints in sta on the hand-off netlist with the
slow and fast SPEF, with the mode set and the clock tree taken as built,
and writes them with ``write_sdc``. Every value is resolved, and each port
budget refers to one named register clock pin by ``-reference_pin``. A
second sta session reads the written file alone against the netlist and
fails unless every command reads back, only SDC commands with literal
values remain, and every port, clock crossing and the design's worst
slacks time as they did with the source constraints.

The scan description is traced by ``scripts/handoff_scan.py`` pin to pin
in the exported databases, from each ``scan_in`` through buffers, flops,
latches and the tiles to ``scan_out``. It fails unless the order of every
chain equals the flow's chain file and every scan flop lies on exactly one
chain. The pin pair report reuses ``scripts/tile_pin_pairs.py`` and adds
the layer of each pin.

2. Outline, Pins and Layers
===========================

2.1 Outline
-----------

The block is a ``CLASS BLOCK`` macro of 4,356 x 1,860 um (8.10 mm2) with
its origin at the south-west corner. The four tiles (1,060 x 975 um each)
stand in a row on the south edge, with the SRAM strip and the top's logic
to the north. The layout reaches past this outline in three places, listed
in section 10, so the chip must keep a halo around the block.

2.2 Pins
--------

The 368 signal pins lie on three edges, as listed below. No pin is on the
south edge. Coordinates are pin centres in um from the block's origin.

=======  ==========================================  ======  =====================
Edge     Ports                                       Layer   Along the edge
=======  ==========================================  ======  =====================
west     ``fp_*`` (67)                               Metal3  y 995.0 to 1216.7
west     ``axil_*`` with ``axil_clk`` and            Metal3  y 1240.3 to 1572.9
         ``axil_rst_n`` (100)
east     ``dr_*`` (67)                               Metal3  y 995.0 to 1216.7
east     ``irq``                                     Metal3  y 1240.3
north    ``scan_in``, ``scan_out``, ``scan_en``,     Metal2  x 2017.0 to 2082.2
         ``test_mode``
north    ``bist_*`` (113)                            Metal2  x 2109.1 to 2573.8
north    ``clk``, ``rst_n``                          Metal2  x 2178.2 and 2182.1
=======  ==========================================  ======  =====================

2.3 Layers
----------

The top routes signals on Metal2 to Metal5 and leaves TopMetal2 to the
chip. The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the
chip may route over the block on TopMetal2 only. The use of each layer is
listed below, with the wire lengths of the clean build.

=============  =======================================================  ===============
Layer          Use in the top                                           Signal wire, um
=============  =======================================================  ===============
Metal1         cell rails                                               0
Metal2         signals, north pins                                      529,382
Metal3         signals, west and east pins                              1,498,905
Metal4         signals, supply pins of the tiles and SRAMs              547,120
Metal5         signals, supply straps east to west over the macros      1,523,368
TopMetal1      supply straps north to south, the block's supply pins    0
TopMetal2      free for the chip                                        0
=============  =======================================================  ===============

The tiles route on Metal1 to Metal4 and obstruct Metal1 to Metal4 in their
LEF.

The block carries its own fill (Hesdin-BP Specification, section 11.1):
decap cells in its rows for Activ and GatPoly, and metal fill on Metal1 to
Metal5 and TopMetal1, in the GDS's top cells on the kit's filler datatype
22 and in the DEF as fill. The chip should treat the macro's outline as a
keep-out for its own fill on every layer up to TopMetal1, and keep its
fill shapes at least 0.6 um outside the outline, since the block's fill
keeps 0.6 um inside it. TopMetal2 over the macro is empty: the chip
routes and fills it, and the kit's density rules on TopMetal2 are met
only in the chip's GDS. Sign-off times the block without the fill in
the extraction, since its extraction does not read fill shapes; its
effect is bounded by timing with every fill shape tied to ground
(Hesdin-BP Specification, section 12.1). Chip fill added over the macro
on TopMetal2 lies at least 3 um above TopMetal1 and is not in that
bound.

2.4 Antenna
-----------

The LEF of the block carries no antenna areas, because OpenROAD writes
none into an abstract. Inside the block, every tile input has an antenna
diode beside its pin, and the top puts diodes at the tiles' inputs,
beside its gates that a tile output drives and beside each signal input
of the SRAMs (their clock inputs excepted). The block's own input pins
have no diode at the pin, and the chip's router cannot judge the gates
behind them from the LEF. The chip should therefore put an antenna diode
beside each input pin of the block, or add the input gates' areas to a
run-time copy of the LEF for its antenna repair.

3. Supply
=========

3.1 Pins and Grid
-----------------

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are tied to ``VDD`` and ``VSS!`` to ``VSS``. The supply pins
are the TopMetal1 straps, which run the full height of the block. They are
listed below.

=====  =========  =======  ============================  ======
Net    Layer      Width    Centres, x in um              Straps
=====  =========  =======  ============================  ======
VSS    TopMetal1  2.2 um   8.0 + 37.8 k, up to 4,317.2   115
VDD    TopMetal1  2.2 um   26.9 + 37.8 k, up to 4,336.1  115
=====  =========  =======  ============================  ======

The chip connects its TopMetal2 grid to these straps through TopVia2. Inside
the block, Metal5 straps of 2.2 um at a 25.2 um pitch cross the Metal4
supply pins of the tiles and SRAMs and meet the TopMetal1 straps, and the
cell rails on Metal1 connect to TopMetal1. The tiles carry their own grid,
Metal4 straps of 2.0 um with a VDD and VSS pair every 50.4 um over Metal1
rails. The LEF also lists the ends of the Metal1 rails at the west and east
edges as supply pins (section 10), which the chip must not connect.

3.2 Supply Current
------------------

The currents below are the power at the typical corner divided by 1.2 V.
They are averages over the windows named, from activity of the testbench's
workload without cell delays, and no peak or dynamic analysis was run.
SRAM power comes from the kit's Liberty, and the SRAM figures are
estimates.

======================================  ========  =======  ==========================
Condition                               Power     Current  Run
======================================  ========  =======  ==========================
Whole workload run, 110,963 ns, top     146.7 mW  122 mA    top sign-off
and tiles with SRAMs
Of which the four tiles                 100.2 mW  84 mA    tile sign-off, 25.06 mW
                                                           each
======================================  ========  =======  ==========================

The whole-run figure includes about 30 us of idle time. Idle standard-cell
power of both levels on the final netlists with their parasitics, at the
typical corner with activity from the workload run's load and idle
windows, is 2.26% of full load on the clean build, against a limit of 15%.

3.3 IR Drop Budget
------------------

The specification allows 3% static IR drop per rail and shares it between
the levels, 1.5% in the top and 1.5% in the tile, because their drops add
(Hesdin-BP Specification, section 11). The figures are static, with ideal
supplies at each level's supply pins. The chip's own drop up to the
block's TopMetal1 straps is not part of this budget. The measured drops
are listed below.

=======  ====  ================  =================  ==============
Level    Rail  Limit             Worst drop         Run
=======  ====  ================  =================  ==============
top      VDD   1.5% (18 mV)      0.055% (0.66 mV)   top sign-off
top      VSS   1.5% (18 mV)      0.071% (0.85 mV)   top sign-off
tile     VDD   1.5% (18 mV)      0.034% (0.41 mV)   tile sign-off
tile     VSS   1.5% (18 mV)      0.039% (0.46 mV)   tile sign-off
=======  ====  ================  =================  ==============

4. Clocks
=========

4.1 Relation of the Clocks
--------------------------

``axil_clk`` must be the synchronous divide-by-two of ``clk`` from the same
source, with every rising edge of ``axil_clk`` on a rising edge of ``clk``
at the block's pins (Hesdin-BP Specification, section 8.1). The block
crosses between the two without synchronizers, and static timing covers
every crossing with both clocks defined at their pins with zero phase. The
clocks are listed below.

============  ============  ============  ================  ================
Clock         Pin           func and      shift             Uncertainty,
                            capture                         setup and hold
============  ============  ============  ================  ================
``clk``       north         7.5 ns        40 ns (25 MHz)    225 ps, 50 ps
``axil_clk``  west          15 ns         40 ns (25 MHz)    225 ps, 50 ps
============  ============  ============  ================  ================

Any offset between the two rising edges at the pins comes straight off the
crossing slack. The worst crossing slacks of the hand-off views, over the
slow and fast corners in func, already include the 50 ps hold uncertainty,
and are listed below as measured on the views of release 1.0; they have
not been measured again on build D's views. The rising edge of ``axil_clk`` must therefore reach
its pin no more than 190 ps after and no more than 98 ps before the matching
edge of ``clk``.

=======================  ==========  =========
Crossing                 Setup       Hold
=======================  ==========  =========
``clk`` to ``axil_clk``  +2.066 ns   +0.190 ns
``axil_clk`` to ``clk``  +2.557 ns   +0.098 ns
=======================  ==========  =========

4.2 Insertion Delay
-------------------

The Liberty views contain the clock tree, so the chip needs no latency of
its own for the block. The chip must still clock its registers on the
block's interfaces in step with the block's registers (section 5). The
mean arrival of each clock at the block's port registers, from sign-off's
port skew check, is listed below with the spread of those registers
(Hesdin-BP Specification, section 9.4).

=======  =================  ==================  ==================  ==================
Corner   ``clk`` mean       ``clk`` port skew   ``axil_clk`` mean   ``axil_clk`` skew
=======  =================  ==================  ==================  ==================
slow     2.937 ns           0.405 ns            2.967 ns            0.025 ns
typ      1.875 ns           0.336 ns            1.870 ns            0.020 ns
fast     1.284 ns           0.285 ns            1.268 ns            0.017 ns
=======  =================  ==================  ==================  ==================

These are build D's figures (top sign-off); the latest ``clk`` port
register is ``u_footprint_feeder.write_addr_q[0][29]``. The spread of
``clk`` over all the top's and the tiles' registers is 0.674 ns at the
slow corner and 0.417 ns at the fast corner, against the specification's
0.6 ns (flat timing, own checks of build D): the slow corner misses
(section 10).

5. Port Budgets
===============

Each budget below is the external delay that the chip may use, counted
from the mean arrival of the port's clock at the block's registers
(section 4.2). The chip's launching and capturing registers on these
interfaces must be clocked with that arrival, or the budget moves by the
difference. Each input is timed with an ``sg13g2_buf_4`` driver and each
output with a 20 fF load, and the least external delay is 0 on every port.
The budgets are those of Hesdin-BP Specification, section 12.

=======================================  ============  =========  ==========  =============
Ports                                    Clock         Input      Output      Modes
=======================================  ============  =========  ==========  =============
``fp_tvalid``, ``fp_tdata``,             ``clk``       3.0 ns     3.0 ns      func, capture
``fp_tlast``, ``fp_tready``
``dr_tready``, ``dr_tvalid``,            ``clk``       3.4 ns     3.4 ns      func, capture
``dr_tdata``, ``dr_tlast``
``axil_*``                               ``axil_clk``  7.5 ns     7.5 ns      func, capture
``irq``                                  ``clk``                  3.8 ns      func, capture
``bist_*``, ``scan_*``, ``scan_en``,     ``clk``       3.75 ns    3.75 ns     func, capture
``test_mode``
every port                               its clock     20 ns      20 ns       shift
=======================================  ============  =========  ==========  =============

The resets are asynchronous and count from the ideal clock edge instead.
In func and capture ``rst_n`` has 3.75 ns against ``clk`` and
``axil_rst_n`` 7.5 ns against ``axil_clk``. Each path from a reset pin is
bounded to one period of its clock, and neither pin has a hold check.

6. Resets
=========

Both reset pins are active low and asynchronous, and each passes its own
two-stage synchronizer (Hesdin-BP Specification, sections 8.2 and 8.3). Both
clocks must run while either reset is asserted. A pulse on either pin must
last at least 4 ``axil_clk`` cycles (60 ns, 8 ``clk`` cycles). The pins may
be asserted and released in any order and together. A reset of the
AXI4-Lite domain always resets the core as well, and the core leaves reset
only when both synchronizers have released. The edges at which each reset
takes effect, counted in rising edges of the domain's clock after the pin
changes, are listed below.

======================================  ===============================  ===============================
Event                                   Assertion                        Release
======================================  ===============================  ===============================
AXI4-Lite domain, after ``axil_rst_n``  third ``axil_clk`` edge          second ``axil_clk`` edge
Core logic, after ``rst_n``             third ``clk`` edge               third ``clk`` edge
Core logic, after ``axil_rst_n``        at most the fifth ``clk`` edge   at most the fifth ``clk`` edge
======================================  ===============================  ===============================

On assertion the registers take their reset values at the edge listed. On
release they are last held at that edge and run from the next one, so the
register port's ready outputs fall and rise at the third ``axil_clk`` edge.

A pin that changes within the synchronizer's setup and hold window can add
one edge to each figure. A port may be used from the first cycle after the
logic behind it leaves reset. In ``test_mode`` both synchronizers pass their
pins straight through (section 8).

Every register that drives an output port, and every register that the
other clock domain samples, takes the reset through D, so an output changes
only after a clock edge of its domain, also while a reset is asserted
(Hesdin-BP Specification, section 8.2). In ``test_mode`` these registers
clear at the first edge of their clock at which a reset pin is low.

7. Memory BIST Hook-Up
======================

The BIST bus on the north edge connects the chip's memory BIST controller
to one port of one of the twelve SRAMs at a time (Hesdin-BP Interface,
section 11). The controller runs on ``clk``. Its signals are listed below.

==============  ====  =====  ============================================
Port            Dir   Width  Use
==============  ====  =====  ============================================
``bist_en``     in    1      BIST mode, registered without reset
``bist_sel``    in    4      0 to 7 F0 to F7, 8 to 11 A0 to A3, 12 to 15 none
``bist_port``   in    1      0 port A, 1 port B of the selected SRAM
``bist_men``    in    1      memory enable
``bist_wen``    in    1      write enable
``bist_ren``    in    1      read enable
``bist_addr``   in    8      word address, 256 words
``bist_din``    in    32     write data
``bist_bm``     in    32     bit write mask
``bist_dout``   out   32     registered read-back data
==============  ====  =====  ============================================

The controller must keep these rules:

* ``bist_en`` changes only while the block is idle, with STATUS.BUSY and
  STATUS.DRAINING both 0. A START is refused once ``bist_en`` has been 1 at
  the ``clk`` edge before the edge at which the START is decided, and the
  block counts as busy from that edge (Hesdin-BP Interface, section 9.4).
* ``bist_men`` is 0 for two cycles before and two cycles after each change
  of ``bist_en``.
* An access presented in cycle n reaches the SRAM pins in cycle n + 1.
* Reads may follow each other in consecutive cycles, to any SRAM and port.
  Each read's data appears on ``bist_dout`` five cycles after it is
  presented and stays until the next read's data or a change of
  ``bist_sel`` reaches ``bist_dout``, also five cycles after it is
  presented.
* While ``bist_en`` is on, both streams are held off and no functional SRAM
  access is issued.

The BIST ports have half a ``clk`` period outside the block on each side.
Every BIST path meets setup and hold at every corner in the top sign-off
run, so BIST runs at the full ``clk`` rate. The least hold margin of the
block, 51 ps at the fast corner, is on a BIST data pin of ``u_abank2``.

8. Scan Hook-Up
===============

Every flop is a scan flop on one of eight chains (Hesdin-BP Specification,
section 9.2). The chains shift at 25 MHz with ``clk`` and ``axil_clk``
both at 40 ns and their rising edges aligned, and capture at the functional
periods. The test controls of each mode are listed below. ``rst_n`` and
``axil_rst_n`` reach every asynchronous clear straight from the pins in
``test_mode``, so the tester holds both high while it shifts and captures.

=========  ===========  =============  =====================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  =====================
func       0            0              7.5 ns and 15 ns
shift      1            1              both 40 ns
capture    0            1              7.5 ns and 15 ns
=========  ===========  =============  =====================

The chains of the hand-off views are listed below. Length is the number of
rising clock edges from ``scan_in`` to ``scan_out``. Chains 0 to 3 pass the
four tiles west to east, each tile's chain ending on a lockup latch, and end
on a tail flop on ``u_tile3``'s clock. Chains 4 to 7 are the top's own,
and chain 4 passes from ``axil_clk`` flops to ``clk`` flops through a
lockup latch. The flop order is in ``hesdin_bp_scan.txt``.

=====  ===============  ================  ======  ==============  ====================
Chain  ``scan_in``      ``scan_out``      Length  Lockup latches  Clocks
=====  ===============  ================  ======  ==============  ====================
0      ``scan_in[0]``   ``scan_out[0]``   5,073   4               ``clk``
1      ``scan_in[1]``   ``scan_out[1]``   5,073   4               ``clk``
2      ``scan_in[2]``   ``scan_out[2]``   5,073   4               ``clk``
3      ``scan_in[3]``   ``scan_out[3]``   5,065   4               ``clk``
4      ``scan_in[4]``   ``scan_out[4]``   925     1               ``axil_clk``, ``clk``
5      ``scan_in[5]``   ``scan_out[5]``   923     0               ``clk``
6      ``scan_in[6]``   ``scan_out[6]``   923     0               ``clk``
7      ``scan_in[7]``   ``scan_out[7]``   923     0               ``clk``
=====  ===============  ================  ======  ==============  ====================

A full load of the longest chain takes 5,073 shift cycles, 202.9 us at
25 MHz. Each ``scan_out`` passes an AND with ``scan_en`` and reads 0
outside shift. The chains end on a flop at the rising edge with no lockup
latch, because each ``scan_out`` keeps half the shift period outside, so a
chip segment that follows on another clock root needs its own lockup
latch. A shift simulation through all eight chains of the clean build's
final netlists passed (Hesdin-BP Run Record: Rebuild on the Current
Machine, section 9). Capture has not been simulated.

9. Tile-to-Tile Pin Pairs
=========================

Every west pin of the tile has its east twin at the same offset, so each
net between neighbouring tiles runs straight across its 11.84 um channel.
``hesdin_bp_tile_pin_pairs.txt`` lists each pair with both offsets and
layers. The hand-off views of build D give 324 pairs, all at
equal offsets and on Metal3 at both ends. The chip
has no connection to these pins.

10. Open Items
==============

The items below are open. The first ones stand in the project's open
list, and the last three were found while the hand-off views were made.
The pending list of sign-off (``signoff/pending``) holds the top's
mutant miss, its clock spread and its timing with the fill grounded under
keys of the project's own, and the density rules of layers that a level
does not own.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Item
     - Figure
     - Run
   * - Sign-off of the current RTL
     - the tile is unchanged and its whole run passes. Build D's top,
       made by the current flow from an empty build folder, gives SIGNOFF
       PASS in its whole run with ``--record`` (30 checks, setup +0.057
       ns, hold +0.009 ns) and its views, SPEF and GDS are the hand-off;
       of the project's own checks, flat timing misses on the clock
       arrival spread (below). The top's release run of this RTL fails
       on the main bench's mutants (below), and the checkout moved across
       commits that change no file that the flow reads while build D ran,
       so the block is not signed off
     - run record Clean Build D, sections 11 and 12; Reset Clear Through
       D, section 18
   * - Clock spread across the levels
     - flat timing on build D gives 0.674 ns of clock arrival spread at
       the slow corner against 0.600 ns (0.417 ns fast), from the
       footprint feeder's gated branch at 3.509 ns to the accumulate
       pipelines at 2.835 ns; setup and hold pass in every mode and
       corner. A listed miss (a pending row)
     - run record Clean Build D, section 12
   * - Fill of the top
     - the fill stage is in the flow (Hesdin-BP Specification, section
       11.1), and the tile passes its release run with it, its own layers
       at 37.5% to 41.6% (Hesdin-BP Run Record: Fill Stage). The top's
       top of build D is filled (412,728 shapes, Metal5 over the SRAMs
       too, kept off the port pins) and passes routing, DRC and LVS with
       the fill. Its Metal5 reads 37.56%, its 800 um windows 29.72% to
       44.25%, and every own layer meets its bounds. With every fill
       shape grounded its setup misses by 0.031 ns on six endpoints from
       ``u_bist_access.bist_active`` and one net's slew reads 2.603 ns
       against 2.507 ns (a pending row)
     - run records Fill Stage; Clean Build D, section 12
   * - DRC of the top
     - the kit's main rules pass in sign-off on the filled top, with the
       tiles and SRAMs as black boxes (the tile passes in its own run),
       and on the top without fill the kit's runner gave no marker in its 37 rule
       tables, off-grid, angle, pin and forbidden-layer rules included.
       Its extra rules have no result: stopped unfinished after 3 hours
       10 minutes on the top without fill, and not run on the filled top
       (``make drc-extra-top``).
     - top sign-off; the kit's DRC run on the top's GDS
   * - Antenna at the block's pins
     - the LEF carries no antenna areas (section 2.4)
     - hand-off views
   * - Antenna at the SRAM inputs
     - on a clean build of commit d7cfcd8 the stricter antenna deck marked
       ``u_fbank4.u_macro/A_REN`` at 221 on Metal3 against 200 (220 may
       stand). The flow gives every SRAM signal input a diode, and the
       port diode check judges each SRAM input by the metal joined to it
       before a driver or diode joins. On build D's final GDS the strict
       deck marks no SRAM input and no gate over 220; two top-level gates
       stand at 201.1, which the limit allows
     - run record Clean Build D, sections 2, 10 and 12
   * - Mutants of the top
     - 25 of 30 caught by the main bench in the release run of the
       current RTL (every other check passes there), against 26 of 30 at a
       release; 28 of 30 with the clock-gate pin bench in the whole run
     - top release run and whole run, build C
   * - Checks outside sign-off
     - the SRAM pin checks of the BIST rules run in CI, not in sign-off.
       Scan capture has not been simulated.
     - project's open list
   * - Input constraints of the views
     - the setup and hold of each input in the Liberty views are scalars
       at an ideal edge (section 1.2). A chip that drives a port with a
       slower edge than a ``sg13g2_buf_4`` at the pin should time the
       input with margin for it.
     - flat timing, run record Reset Clear Through D, section 15
   * - Layout beyond the outline
     - the VSS TopMetal1 straps end 0.39 um north of the 1,860 um edge and
       their Metal5 via pads 0.07 um north of it. NWell and pSD of the edge
       cells reach 0.24 um west and east of the outline.
     - hand-off trial of the third layout
   * - Supply pins on Metal1
     - the top's LEF lists 234 Metal1 rail ends at the west and east edges
       under each of VDD and VSS besides the TopMetal1 straps
     - hand-off trial of the third layout
   * - Reference register of the SDC
     - the hand-off SDC names one reference register for both corners,
       while sign-off picks one per corner, so port slacks differ by a few
       ps (design setup +0.0206 ns in the hand-off check against
       sign-off's +0.0257 ns at the slow corner, hold +0.0513 ns in both)
     - hand-off views of build C
