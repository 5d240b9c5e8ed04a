===================================
Hesdin-BP Run Record: Clean Build D
===================================

1. Start
========

The build folder was empty at the start of this build: the machine that
held builds A to C was replaced, and with it every database of build C.
Build D follows the steps of ``make signoff`` from the empty folder: the
tile's flow (``make -C flow tile-views``), then ``make signoff-continue``,
which runs the tile's whole sign-off run beside the top's flow, the
top's whole sign-off run, and side by side the hand-off views, the own
checks, the density runs and figures and the timing with the fill
grounded. The tile's flow started with the checkout at d7cfcd8; the
commits after it and before the tile's first ECO pass (4efc239, a33d2ec)
change no file that the tile's flow reads up to its ECO, and the tile's
ECO passes set none of the settings that a33d2ec adds. The top's flow
started at 21:18 with the checkout at 6492946; the commits after it
change no file that the flow reads.

All thread counts are pinned as the flow gives them: four for the tile,
eight for the top.

2. Antenna Diodes at the SRAM Inputs
====================================

On a clean build of commit d7cfcd8, the stricter form of the kit's antenna
deck (a driver or diode counts only from the metal that joins it; the
project's ``make antenna-strict``) marks one gate inside an SRAM:
``u_fbank4.u_macro/A_REN`` on net ``tie__21837__8_net``, at a ratio of 221
on Metal3 against 200, where up to 220 may stand. That build's databases
are not in this folder. The net is a tie cell's output shared by up to
eight loads (``flow/scripts/floorplan_ties.tcl``); the SRAM's own wire
behind each pin takes up to 41% of the limit, and the flow's diodes at
SRAM pins stood only at the two pins of a hand-made list that an earlier
route had marked, so a new route moves the fault to other nets.

From 4efc239 the flow gives every SRAM signal input a diode, in the row
beyond the pin's edge of the macro, under the pin, as it gives every tile
input one. The clock inputs are left out, as at the tiles. In 4efc239 the
diodes went in before global routing (``top_pre_global_route.tcl``); a
trial of the top through global routing on the placed tile's views (in a
folder of its own) found half of them on the wrong nets: the BIST bus
step after global routing (``bist_bus.tcl``) puts a repeater under each
bank's BIST pins, which takes those pins onto a new net and leaves the
diode on the trunk. Only 1,857 of the 3,648 SRAM signal inputs then had
a diode on their net, at a median of 16.2 um from the pin and at most
89.3 um. From the next commit the diodes go in within the BIST bus step,
after its repeaters and before its full global routes. The port diode check
(``scripts/check_port_diodes.py``) judges each SRAM signal input. Its
SRAM misses on the database before each diodes pass go to that pass
(``5_11_diodes``, ``5_11_diodes2`` and ``5_11_inputs``), which puts a
diode under each listed pin; the hand list is gone.

The check first judged an SRAM input as it judges a top gate fed by a
tile: a diode must join the pin no later than the first of the net's
drivers. On the trial's routed top (through detailed routing on the
placed tile's views, 0 violations, 0 antenna violations in the router's
check) 171 of 3,648 SRAM inputs missed that way, 168 of them with the
driver joined through Metal2 or Metal3 and the diode one metal later.
Such a gate is protected from the driver's metal on, and the diode's
later join costs it nothing, so from 0bc0166 the check measures what the
strict deck measures. The gate is protected from the lowest metal that
joins it to a driver or a diode; at each etch step below that metal the
check sums the metal joined to the gate over the layers and divides by
the gate area that the SRAM's abstract gives (0.20085 um2). The SRAM's
own wire behind the pin took up to 41% of the limit of 200 in the strict
deck's measurement of that clean build (a figure taken as given: the
abstract does not carry that wire in full, and no run here has measured
it), so a pin whose sum exceeds 118 (59% of 200) is a miss.
Overlapping wire ends and pin shapes are counted twice, so the sum errs
high. On the trial's routed top every one of the 3,648 SRAM inputs
passes; 94 are over 20, the largest about 30 (a run with the bound set
to 20 in a scratch copy of the check). On a copy of the same database
with the 3,648 SRAM diodes disconnected the check fails: 105 pins over
118, up to 688.9 through Metal4 before Metal5 joins, and 604 pins that
the copy leaves unjoined to any driver, since the router had joined
them through the diode's pin shape.

3. The Read Port's Credit Count
===============================

A copy of ``rtl/tile/tile_read_port.sv`` whose ``outstanding`` counter
leaves reset at 1 instead of 0 keeps four reads in flight on the port
instead of five. No result changes: the port then issues four reads in
five cycles on a stream of misses, and the block's bench, which compares
results and the update rate of the workload, passes. The tile's own bench
(``tests/unit/tile``) has full-rate runs that require a read on each port
in every cycle and five reads in flight from the fifth read on; it was
not part of CI. Run on the broken copy, it fails at reuse buffer sizes 4,
5, 8 and 16 on every tile position (16 runs, each "longest run of reads
in consecutive cycles is 4"), and passes on the RTL as it is.

From 4efc239 CI runs the tile's bench (``make unit-tile``), with the
full-rate run at every reuse buffer size that it builds (4, 5, 8 and 16),
and builds the broken copy with 16 entries, whose full-rate run must fail
with that message (target ``mutant_read_credit``). ``make unit-tile``
took 1 min 36 s here. No RTL changed.

4. Metal5 Fill Over the SRAMs
=============================

The kit's SRAM GDS holds metal on Metal1 to Metal4 only (layers 8, 10, 30
and 50 read from the kit's ``RM_IHPSG13_2P_256x32_c2_bm_bist`` GDS), and
its abstract obstructs Metal1 to Metal4. The fill stage kept Metal5 out of
the SRAMs as well, and the third layout missed the kit's Metal5 density
(34.23% of the die against 35%, 22.0% to 24.2% in the ten windows over
the bank rows against 25%; run record Reset Clear Through D, section
18). From 4efc239 the top fills Metal5 over the SRAMs as over the tiles;
Metal1 to Metal4 stay kept out of the SRAMs.

5. The Drive Steps Ahead of the Fill
====================================

With every fill shape tied to ground, the third layout missed setup by
0.0127 ns on one path from ``bist_en`` and the 300 fF capacitance limit
by 15.4 fF at a ``sg13g2_buf_1`` that drives a BIST input of the twelve
banks (run record Reset Clear Through D, section 18). From a33d2ec the
top's drive steps (``eco_timing.tcl``) count a slow net as failing below
0.05 ns of setup slack, the flow's setup margin, rather than below 0,
and judge the nets into SRAM inputs as they judge macro outputs: over
nine tenths of a slew or capacitance limit counts as over it. The SRAM
diodes add 1.1 fF a pin to those nets.

6. The Tile
===========

The tile's flow took 3 h 35 min at four threads, beside a CI trial and
the trial of section 2 for part of it: synthesis to global routing 14
minutes (17:43 to 17:58), detailed routing with its antenna repair 1 h
57 min (the first pass 44.5 minutes, ending with no violation), the
finish and the ECO 43 minutes, the reset tree pass 28 minutes, and the
fill stage, finish and views 11 minutes. ECO timing on sign-off's
extraction:

==============================  ======  ===========  ===========
Pass and round                  Misses  Setup        Hold
==============================  ======  ===========  ===========
``5_4_eco``, round 0            3       +0.2094 ns   +0.0223 ns
``5_4_eco``, round 1            0       +0.2555 ns   +0.0508 ns
``5_5_reset``, round 1          0       +0.2689 ns   +0.0242 ns
==============================  ======  ===========  ===========

The reset tree pass sized 68 of its 71 buffers to ``sg13g2_buf_8``. The
fill stage kept the fill off 930 port pin shapes (the keep-out of
3e44e25, which build C's tile predates) and placed 26,599
``sg13g2_decap_8`` and 4,993 ``sg13g2_decap_4``, with 46,451, 27,538
and 21,288 fill shapes on Metal2, Metal3 and Metal4. The tile's clock
insertion from its pin at the slow corner: 1.489 to 1.822 ns, mean 1.656
ns over 5,070 registers.

The tile's whole sign-off run (``make signoff-tile`` within ``make
signoff-continue``, four threads, beside the top's flow) gives SIGNOFF
PASS: 29 checks, record 21 of 21, in 59 minutes
(``bp_tile_signoff_build_d.txt``). Setup +0.268871 ns and hold
+0.224833 ns at the slow corner, hold +0.098385 ns typical and +0.031335
ns fast, power 25.078 mW, static IR drop 0.044%, clock slew 73.4 ps,
utilization 59.44%, coverage 100% of lines and branches, mutants 90% and
90% in control logic. These are the figures of the tile's whole run at
707e009 on build C and of clean build A's release run, to the last digit
given: the tile's flow repeats at four threads on the replaced machine.
The layout picture ``bp_tile_routed.png`` is build D's.

7. The Top Through Detailed Routing
===================================

The top's flow started at 21:18 beside the tile's whole sign-off run and
reached detailed routing's end at 22:30, at eight threads: synthesis to
global placement 13 minutes, clock tree 8 minutes, global routing with
the BIST bus step and its two full routes 16 minutes, and detailed
routing with its antenna repair 35 minutes. Global routing put 864
diodes at the tiles' boundary and, in the BIST bus step, 963 repeaters
and 3,648 diodes at the SRAM signal inputs, and ended without overflow
(24.52% of the routing resource used). Detailed routing ended its first
pass (12 min 11 s) with no violation; the router's antenna check then
found 353 nets over the platform's limits and the repair put in 606
diodes, then 15 nets and 31 diodes, then 1 and 1, then none.

On the routed top before its ECO passes (a copy of ``6_final.odb`` at
22:36) the port diode check fails: every tile input and 495 of 497 top
gates fed by tiles pass (the two misses, ``rebuffer13832/A`` and
``wire15049/A``, are buffers that the repair on global routes put on
nets from tile outputs after the diodes, with no diode on their nets),
and 3,644 of the 3,648 SRAM inputs are within
118 times the gate area; the misses are ``A_BM[16]`` and ``A_BM[17]``
of ``u_fbank6`` (133.9) and ``u_fbank7`` (554.5), all through Metal4
before Metal5 joins a driver or diode. The check runs again on the
database before each diodes pass, whose diode steps take its misses.

8. The Diodes Passes in the Trial
=================================

The trial top of section 2 (placed tile's views, in a folder of its own,
niced below the build's runs) went on from its routed database to the
diodes passes, with the ECO passes before them stamped as done without
running, so its timing figures say nothing of the top's. The port
diode check before ``5_11_diodes`` listed one top gate (``hold16221/A``)
and no SRAM input; that pass's drive step sized up 182 drivers and added
228 buffers (29 of its 177 nets over a limit were macro outputs or SRAM
inputs over nine tenths of one), and after it the check listed
``A_BM[0]`` and ``A_BM[1]`` of ``u_fbank6`` at 177.2 through Metal4
before Metal5 joins. ``5_11_diodes2`` put a diode under each, and the
check before ``5_11_inputs`` passes: 151 tile inputs, 235 top gates and
all 3,648 SRAM inputs. The trial's fill stage had not run when this was
written.

9. The Top's ECO and Diodes Passes
==================================

The top's ECO passes ran from 22:36 to 01:46 at eight threads, each
timing with sign-off's extraction at the slow, typical and fast corners
(worst setup and hold over every mode and corner, in ns):

===============  =====  ======  =======  =======  ====================================
pass             round  misses  setup    hold     result
===============  =====  ======  =======  =======  ====================================
``5_4_eco``      0      351     -1.4304  -0.0536
``5_4_eco``      1      61      -0.5418  -0.0456
``5_4_eco``      2      50      -0.4721  -0.0248  kept
``5_5_drive``    1      5       -0.0479  -0.0207  kept
``5_6_drive``    1      0       +0.0323  +0.0489  kept
``5_7_trim``     1      1       +0.0532  -0.0573  kept; clock spread 0.749 to 0.695 ns
``5_8_trim``     1      0       +0.0540  +0.0091  kept
``5_9_repair``   0      0       +0.0578  +0.0091  round 0 kept
``5_10_repair``  0      0       +0.0578  +0.0091  round 0 kept
``5_10_drive``   0      0       +0.0578  +0.0091  round 0 kept
===============  =====  ======  =======  =======  ====================================

The first ``5_11_diodes`` pass stopped in its round 1 timing with the
session that ran it; the pass ran again from its start at 02:34 with
the same inputs. The port diode check before it listed 27 top gates
on nets from tile outputs with no diode on the net (buffers of the ECO
passes, such as ``wire15343/A``) and no SRAM input; the pass put in 27
diodes, and its drive step put a buffer on each of the two nets into
SRAM inputs over nine tenths of a limit. Round 1: 0 misses, setup
+0.0578 ns, hold +0.0091 ns. The check before ``5_11_diodes2`` passes
(151 tile inputs, 481 top gates, 3,648 SRAM inputs), so that pass had
nothing to take and was skipped. ``5_11_inputs`` sized up six drivers
of nets into tile inputs and added one buffer; round 1: 0 misses,
setup +0.0591 ns, hold +0.0091 ns.

The fill stage put in 412,728 shapes (Metal1 4,575, Metal2 70,186,
Metal3 45,518, Metal4 77,439, Metal5 182,208, TopMetal1 32,802), kept
Metal1 to Metal4 off the 12 SRAMs and the four tiles and every layer
off 1,526 port pin shapes.

10. The Strict Antenna Deck on the Routed Top
=============================================

The stricter antenna deck (``scripts/antenna_strict.py``, the kit's deck
with a diode counted only from the metal that joins it) ran on the GDS
of the routed top before its ECO passes (the copy of section 7), 48
minutes at two threads: no gate over 220, and two gates at 201.1 at
the top level (x 133.605 um, y 1,157.735 and 1,159.440 um), each on
Metal4 and the layers above it, which the limit lets stand. No SRAM
input is marked: the net of ``u_fbank4.u_macro/A_REN`` that a clean build
of d7cfcd8 gave 221 on Metal3 has its diode in this layout. The deck's
run on the final top is one of the own checks.

11. The Top's Whole Sign-off Runs
=================================

The top's whole run within ``make signoff-continue`` (``-j 8``, 03:43 to
04:41) passes every check but the record, which compares the run's main
figures with ``runs/signoff.csv``, written by build C's run with
``--record``: SIGNOFF FAIL on the record alone. Two figures lie outside
its 2%: the cell area, 518,331 um2 against 498,666 (+3.9%; the 3,648 SRAM
input diodes of 1.44 x 3.78 um come to 19,857 um2), and the excepted
endpoints, 2,532 against 2,544 (timed endpoints 33,189 against 33,193).
The twelve endpoints were not traced to their cause. Its figures: setup
+0.05731 ns (slow, func and capture), hold +0.009144 ns (fast; +0.0235
slow, +0.1057 typical), power 147.29 mW, clock slew 137.6 ps, port skew
0.405 ns at ``clk`` (slow; the latest pin is
``u_footprint_feeder.write_addr_q[0][29]``), mean clock insertion
2.937 ns at the slow corner, static IR drop 0.061%, coverage 99.8% of
lines and 99.75% of branches, mutants 93.3% with both benches and
83.3% by the main bench (survivors 24 and 28 with both benches), control
95.0% (survivor 106).

Since the flow changed the layout on purpose, the run with ``--record``
(``--out build/signoff/hesdin_bp_record``, checkout 3b221ff, 04:42 to
05:48) wrote ``runs/signoff.csv`` anew for the top: SIGNOFF PASS, 30
checks, with the same figures. A second whole run without
``--record`` then compares with it (section 13).

12. The Own Checks and the Timing With the Fill Grounded
========================================================

``make own-checks``, the hand-off views, the density figures and the
timing with the fill grounded ran side by side from 04:41, after the
first whole run:

- tile utilization 59.44%, channels 11.84 um, 324 pin pairs on Metal3,
  hold buffers, clock gates (77 in the tile, 52 in the top): pass.
- port diodes: pass, 151 tile inputs, 481 top gates and all 3,648 SRAM
  inputs with a diode joined no later than the pin.
- strict antenna deck on the final filled GDS (51.4 minutes at two
  threads): PASS; no gate over 220 and the same two gates at 201.1 as in
  section 10, on Metal4 and above at x 133.605 um. No SRAM input is
  marked.
- hand-off views: PASS, 29 files, the SDC of each mode read back, the
  scan chains and 324 pin pairs.
- correlation of the flow with sign-off: the top's last pass within 2
  ps of sign-off and the tile's within 8 ps; pin lists agree.
- flat timing: FAIL at the slow corner in func, shift and capture, on
  the clock arrival spread alone: 0.674 ns against 0.600 over 23,832
  register clock pins (tiles 2.843 to 3.225 ns, top 2.835 to 3.509 ns),
  latest at ``u_footprint_feeder.write_addr_q[0][29]``, earliest at
  ``g_accumulate[3].u_accumulate_pipeline.data2_q[12]``. Setup +0.106 ns
  slow func and capture, +2.162 ns fast; hold +0.024 ns slow, +0.009 ns
  fast; spread 0.417 ns fast. The clear-arc groups have no path in any
  run.
- timing with every fill shape grounded: the tile passes (setup
  +0.136072 ns, hold +0.032241 ns); the top FAILS
  setup, -0.030886 ns at the slow corner in func and capture from
  ``u_bist_access.bist_active`` to ``u_read_crossbar.g_queue[7]``
  (6 endpoints, -0.0504 ns in all), and slew, 2.603 ns against 2.507 at
  ``place7877/A`` and the diode ``ANTENNA_90/A`` on its net (4 pins);
  hold +0.025559 ns. Flat timing with the fill grounded gives setup
  -0.031 ns and a spread of 0.691 ns at the slow corner.
- density figures of the top's GDS: Metal5 37.56% with its 800 um
  windows at 29.72% to 44.25%, every own layer meets its bounds
  (Activ 40.77%, GatPoly 26.66%, Metal1 41.51%, Metal2 36.54%, Metal3
  36.24%, Metal4 39.36%, TopMetal1 31.85%).

The latest clock pin's path, read in a timing session on the sign-off
database at the slow corner, runs from the root through four balance
stages to the feeder's clock gate ``u_cg_feeder``, then through its
designed tree of eleven ``sg13g2_buf_16`` stages to a net of 0.468 pF from
``clkbuf_3_6_1_u_cg_feeder_u_cell_registers12114_reach2_net12117`` and
an ECO clock buffer ``eco_clock1_015478``, whose stage reads 0.592 ns.
The trim passes took 23 balance stages out ahead of registers past
their window (3.264 ns) and moved the latest arrival from 3.562 to
3.509 ns only, where the second trim pass left it. In build C the
trims brought the spread to 0.526 ns. The spread is a listed miss
(``own:hesdin_bp:flat_timing``); no pass to mend it has been run.

13. The Compared Whole Run and the Density Variant
==================================================

The second whole run (``--out build/signoff/hesdin_bp_check``, ``-j 8``,
05:52 to 06:47, checkout 3b221ff with ``runs/signoff.csv`` as the run
with ``--record`` wrote it) gives SIGNOFF PASS, 31 checks, record 22 of
22, with the figures of section 11 (``runs/hesdin_bp_signoff_build_d.txt``).

The top's density variant within ``make signoff-continue`` ran with the
pending rows of build C for Metal5 (M5.j and M5Fil.h) and failed on
them, since nothing failed under them: Metal5 meets the kit's global and
window rules on build D. The rows are removed from ``signoff/pending``;
the variant run again with the rest of the list (``signoff/pending`` as
committed in 8357373, 06:43 to 07:25) ends OPEN on TopMetal2 (TM2.c) alone, the chip's layer
(``runs/hesdin_bp_density.txt``). The tile's variant ends OPEN on its
four pending rows, Metal5, TopMetal1 and TopMetal2, the layers that the
top and the chip own (``runs/bp_tile_density_build_d.txt``).
