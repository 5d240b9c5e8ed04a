==============================================
Hesdin-BP Run Record: Reset Clear Through D
==============================================

1. Scope
========

This record covers one change of the top's RTL, its flow and its checks,
made for a new layout of the top: STATUS.DRAINING held to the drain's last
beat, START refused while BIST mode is on, the reset taken through D by
every register that drives a port or is read in the other clock domain,
and Liberty views built on sign-off's extraction at each corner's RC. The
tile's RTL is unchanged. Runs were made with the machine's ``signoff``
1.6d, OpenROAD 26Q2 and Verilator 5.046.

2. Clear-to-Output Paths Before the Change
==========================================

The reset synchronizers take both edges of each reset on a clock edge, but
``core_rst_q`` is the asynchronous clear of about 1,770 core and tile
register bits, and ``axil_rst_sync_n`` that of the register file. Each of
those registers changes when the clear arrives through the reset tree,
not at a clock edge. OpenSTA follows the clear-to-output arc only with
``sta_preset_clear_arcs_enabled`` set, which neither sign-off's sessions
nor flat timing set, so these paths had no check.

A scratch OpenSTA session on the placed top (commit 89a9ef9, the flow's
placement with the placer's parasitic estimate, ideal clocks, slow corner,
constraints of the func mode) timed them with the arcs followed. Port
budgets count from the mean clock arrival, so ideal clocks change little
in them::

   irq (output)          3.47 required   5.27 arrival   -1.80 (VIOLATED)
   dr_tlast (output)     3.88            5.43           -1.55 (VIOLATED)
   dr_tvalid (output)    3.88            4.87           -0.99 (VIOLATED)
   fp_tready (output)    4.28            3.96           +0.32 (MET)

The worst of them runs from ``core_rst_q`` through the test-mode select
and four buffers of the reset tree (1.69 ns), the clear-to-output arc of
``u_interrupt_status.irq`` (0.97 ns) and four buffers to the port
(2.06 ns). The read data register
of the register file, on ``axil_clk``, met from ``core_rst_q`` through
``u_core_sequencer.views_left_q`` by +1.50 ns. The register file's own
outputs met from ``axil_rst_sync_n`` by +3.62 ns or more. In capture the
clears come from the reset ports, after an input delay of half a period,
and the same paths missed by up to 5.82 ns at the ports and 2.53 ns at the
read data register.

3. The Change
=============

The registers below take the reset through D and have no asynchronous
clear. The core's synchronous clear is ``core_rst_d && core_rst_q`` outside
``test_mode``, where ``core_rst_d`` is the input of ``core_rst_q``; the
register file's is both stages of ``u_axil_rst_sync``. Each is asserted one
clock edge ahead of the asynchronous clear and released with it, so the
registers clear and leave reset at the same edges as the rest of their
domain. In ``test_mode`` both follow the reset ports.

=================================  ==============================================
Module                             Registers
=================================  ==============================================
``footprint_feeder``               ``tready_q``, ``enable_q``
``drain_engine``                   every control register
``interrupt_status``               ``status_q``, ``irq_q``
``core_sequencer``                 ``state_q``, the view counts, ``any_accepted_q``,
                                   ``first_pending_q``
``axil_registers``                 every register
=================================  ==============================================

In ``test_mode`` the core's asynchronous clear and its synchronous clear
are both taken straight from the reset ports (``rst_n && axil_rst_n``), not
through the synchronizers' bypass. With the bypass the first synthesis of
the change kept the bypass as a separate ``mux2_1`` on the capture path
from ``rst_n`` to the tiles' reset pins, which the placement repair left
0.400 ns worse than before the change. The placement judge
(``make -C flow top-judge``, slow corner, the flow's scan-free timing) gave
the figures below.

=========================================  =============  ==============  =============
Run                                        Repair WNS     Repair TNS      After global
                                                                          route WNS, TNS
=========================================  =============  ==============  =============
Before the change (89a9ef9)                -1.723 ns      -59.54 ns       -1.508, -84.39
Change with the bypass in the clear path   -2.123 ns      -124.66 ns      -2.270, -241.06
Change with the clear from the ports       -1.669 ns      -232.89 ns      -2.044, -299.86
=========================================  =============  ==============  =============

In all three the worst endpoint is the capture path from ``rst_n`` to
``u_tile3``'s reset pin, which the later stages of the flow and the tile's
reset tree pass close. The larger TNS of the last run comes from the
scan-enable tree (``SCE`` pins, -1.03 ns) and the feeder's sample registers
(-1.35 ns) of a different placement. Whether the flow closes them is known
only from the routed layout.

The drain runs on its gated clock. Its gate enable is set by the core's
asynchronous reset, and the gate is closed only while every drain register
holds its reset value, so the clear through D is never missed.
Synthesis of the top went from 15,237 to 15,471 cells and from 3,568,273
to 3,569,601 um2 (macros included).

The same commit takes STATUS.DRAINING from the sequencer's drain state or
the drain engine's busy flag, and refuses START while the registered
``bist_en`` is 1.

4. Flat Timing With the Clear Arcs
==================================

``scripts/flat_timing.tcl`` now follows the clear arcs after its main
checks and holds every path through a clear pin that ends at an output
port or at a data pin of a register of the other clock (groups ``ports``,
``clk_to_axil`` and ``axil_to_clk``). Paths through a clear that end at a
register of the same clock are printed for information. The run below
used the placed top's netlist and the placed tile's netlist with no SPEF,
so its main figures are meaningless (no clock tree) and only the clear-arc
lines count.

On the top synthesized from the RTL before the change (bad input), slow
corner::

   func     clear arcs   ports        hold  slack   -9.320 ns at irq from core_rst_q
            clear arcs   clk_to_axil  setup slack   -9.066 ns at axil_rdata[3]/D from core_rst_q
   capture  clear arcs   ports        setup slack  -13.530 ns at irq from rst_n
            clear arcs   clk_to_axil  setup slack  -11.992 ns at axil_rdata[3]/D from rst_n

Each gave a MISS line and exit 1. On the placed top of the changed RTL
every held group gives ``no path`` in func, shift and capture. The
information groups give, in func, +2.098 ns at ``fp_tready``'s D from
``core_rst_q``, and in capture -2.533 ns at an accumulator write data
register (``a_din``, no reset) from ``rst_n``.

5. Bench
========

``+test=status_rules`` runs two tests written from the interface. The
first stops the drain with 1 to 5 beats left and reads STATUS: the RTL
before the change read 0x00010000 with four beats waiting (23 errors). The
second raises ``bist_en`` at -3 to +1 ``clk`` edges from the edge that
decides a START: before the change every START was answered OKAY. With the
change the run passes (SLVERR at -3 to -1, OKAY at 0 and +1). On the RTL
before the change the run gave 56 errors in all. The test_mode part of
``+test=resets`` now expects ``irq`` at 1 before the first ``clk`` edge at
which ``rst_n`` is low and at 0 after it (Interface 12); its earlier check
fails on the changed RTL, and the new one fails on the RTL before it. The
bench now has 12 runs, the most that sign-off's design check allows.

The CI runs of the changed RTL drew new mutants. Two checks were added for
survivors of the main bench. ``+test=resets`` now checks the edge at which
each reset takes effect at ``fp_tready``, ``dr_tvalid`` and ``irq`` (eight
trials, each port changed on a falling ``clk`` edge), which catches the
axil reset synchronizer's bypass stuck on (14 errors). ``+test=registers``
now sends W ahead of AW after a write to each RW register in turn and reads
every RW register back, which catches ORIGIN_XY's write condition stuck at
1 (4 errors). Two survivors, ``u_tile3``'s west broadcast register and
bank 0's ``read_issued_q`` without reset, showed no effect at the ports:
every GO follows all eight parameter words, and a stale ``read_issued_q``
opens the read-data gate for one edge whose capture no return uses.
``signoff run signoff/hesdin_bp.toml --only design,bench``: design 14 of
14, bench 16 of 16.

6. Build of the New Layout
==========================

The new layout is built in a clean checkout with an empty build folder.
The tile's flow ran from commit 89a9ef9 (its RTL, constraints and flow
settings are those of the later commits) at four threads, from 11:38 to
13:03 UTC; its detailed routing took 41 min. The checkout was then moved
to commit bf952a0 and continued with ``make signoff-continue``: the
tile's views again, the tile's whole sign-off run beside the top's flow at
eight threads, then the top's sign-off run and the checks after it.

7. Views at Sign-Off's Corner RC
================================

The tile's final views were written twice from the same final tile (the
build of section 6): by the flow's nominal extraction, as before, and by
sign-off's export and its extraction at each corner's RC, as now. The
values of every table of the two were compared entry by entry (new minus
old). The typical views are byte-equal.

============  ================================  ================================
Entries       Slow view (max RC)                Fast view (min RC)
============  ================================  ================================
Delays        +12.9 to +161.3 ps, mean +63.0    -65.2 to -6.2 ps, mean -26.2
Setup         -17.5 to +282.2 ps, mean -2.6     -93.3 to +9.0 ps, mean +2.3
Hold          -143.5 to +17.5 ps, mean +3.7     -9.0 to +53.2 ps, mean -2.6
Transitions   0 to +3.8 ps                      -1.5 to 0 ps
Pin cap       0 to +11.9 fF                     -11.9 to 0 fF
============  ================================  ================================

Views on the nominal extraction were thus up to 161 ps optimistic for
setup at the slow corner and up to 65 ps for hold at the fast corner,
against the block's least hold margin of 51 ps. The top's sign-off times
the tiles by these views, and the top's ECO passes judge each round with
them.

8. The Top's First Layout of the New RTL
========================================

The tile's whole sign-off run (``signoff run signoff/bp_tile.toml -j 4``)
ended SIGNOFF PASS with 29 checks, record 21 of 21, setup +0.268871 ns and
hold +0.031335 ns, equal to the tile's earlier release run: the tile's
layout is the earlier one.

The top's flow reached its ECO passes at 13:47 UTC (detailed routing 13
min at eight threads). Each ECO round is timed on sign-off's extraction
with the flow's scan-free constraints:

=======================  ======  ===========  ===========
Pass and round           Misses  Setup        Hold
=======================  ======  ===========  ===========
``5_4_eco``, round 0     751     -2.1115 ns   -0.2015 ns
``5_4_eco``, round 1     310     -1.3703 ns   +0.0118 ns
``5_4_eco``, round 2     272     -0.5737 ns   +0.0309 ns
``5_5_drive``, round 1   273     -0.6699 ns   +0.0315 ns
``5_6_drive``, round 1   265     -0.6162 ns   +0.0315 ns
=======================  ======  ===========  ===========

The first trim pass (``5_7_trim``) then stopped in its first round, at
14:34 UTC, after its clock trim and two drivers sized up::

   [INFO FLW-0991] round 1: 2 drivers sized up and 0 buffers added on slow routed nets, 0 nets over a limit
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco_timing.tcl, 818 EST-0104

Before it, reading round 0's SPEF warned of clock balance buffers that
the trim had taken out (STA-1648, instance not found). The pass estimates
every net again after the trim, but the drive step's clock buffering, the
next step, ran into the estimator's state once more. The earlier layout's
trim kept its first round, so this path had not been taken before. The
build stopped there, and the top's fill, views and sign-off did not run.

The earlier layout had 67 misses at -0.370 ns after ``5_4_eco`` and none
after the first drive pass (run record Rebuild on the Current Machine,
section 6). Flat timing on the export of the trim pass's round 0 (func,
slow, the project's constraints) gave setup -0.527 ns and 246 failing
endpoints: 231 at the drain's data registers ``entry_data_q`` and 4 at its
``entry_valid_q`` and ``entry_last_q``, all from ``dr_tready``, and 8 at
an accumulator's write data; hold +0.103 ns; clock spread 0.899 ns before
the trim passes. Its clear-arc groups gave no path to a port or to the
other domain in func and capture.

The drain's control registers moved. After placement ``entry_valid_q[2]``
stood at x = 2,986 um before the change and at x = 2,093 um after it, 2.2
mm from the drain ports at x = 4,355 um, while the data registers stayed
near x = 3,100 um. Two probes placed the changed RTL with one of its new
connections taken out: without ``drain_busy`` in STATUS.DRAINING the
register stood at x = 2,763 um, and with the drain's clear tied off at
x = 3,029 um. A third probe gave the drain a copy of ``core_rst_q`` of its
own; the copy stood beside ``core_rst_q`` at the west edge and the register
at x = 2,160 um. The synchronous clear, whose east-most loads are the
drain's registers, and the new STATUS.DRAINING net both draw the queue's
control toward the west. On the routed top ``dr_tready`` then reaches the
queue through 1.9 mm of buffered wire and a chain of 18 small buffers
(about 2 ns) that its hold check does not need (+0.650 ns at the fast
corner).

A fence for the drain's output queue at the east edge beside F3, next to
the drain ports, was tried at placement on a scratch copy: the queue's
registers with their private logic (1,667 cells, 25,035 um2) in 203.8 x
303.7 um east of F3 from y = 990 um, 40% full. The timing-driven global
placer stopped on it, as and with the bank fences it had stopped on the
scan enable net before that net was held from its buffering::

   [CRITICAL RSZ-2008] buffering pin _19574_/Y: wire step options empty

``_19574_`` drives one of the queue's select nets (65 loads). An inclusive
region gave the same, and so did the fence kept 30 um from the die edge.
With every net driven from the queue held from that buffering, as the
scan enable is held, it stopped on ``_18434_``, the gate that takes
``dr_tready`` into the queue. A fence of the queue's 34 control cells
alone passed the placer: they stood at x = 4,153 um and the data registers
moved east to x = 3,415 to 3,441 um. The fence is not in the flow.

The placed tops were then timed in func with the project's constraints
and the flow's estimate (scratch sessions on ``3_6_place_repaired.odb``,
slow corner):

=============================================  ===============  ==========
Placement                                      Worst from       func TNS
                                               ``dr_tready``
=============================================  ===============  ==========
Before the change (89a9ef9)                    -0.19 ns         -5.33 ns
Change (a1e6cb9)                               -0.84 ns         -125.66 ns
Change with the 34 control cells fenced        -0.81 ns         -120.88 ns
=============================================  ===============  ==========

So the queue's place is not the whole cause. The logic from
``dr_tready`` through ``pop`` and the queue's load terms to the data
registers' selects is the same RTL as before the change, but its buffering
differs in each placement: with the control fenced, the placement repair
built a chain of eight ``buf_2`` and ``buf_1`` levels of fanout 6 to 8
(3.65 ns from the input buffer to the last level); unfenced, three
``buf_16`` levels, then the load logic and three more buffer levels. What
makes the new placements lose 0.6 ns here is not known yet.

9. The Drain's Output Queue as a Port Register and a Ring
=========================================================

In the queue of the RTL above, four entries shifted towards the port
register at each handshake, and each entry's load select depended on the
shifted valid bits. ``dr_tready`` therefore selected the next beat of all
four entries (about 260 registers), through the pop net's fan-out tree and
then each entry's load tree in series. From c88e556 the port register
takes either the head of a ring of three slots or the arriving beat, both
chosen from registers, and the arriving beat is written into the ring's
write slot whether or not it is kept there. ``dr_tready`` then selects only
the port register's 64 data bits and last bit and steps the ring's
counters. The slot count and the read issue are unchanged, and so is
every output in every cycle, ``dr_tdata`` while ``dr_tvalid`` is 1: a
SymbiYosys proof (``make formal``, in CI) shows it by k-induction of depth
6 against the shifting form, kept in ``tests/formal``, and a broken copy
that loads the ring's stale slot in place of the arriving beat fails the
same job in bounded mode at step 7. The sign-off bench passed 16 of 16
items on the change.

Timing of the placed tops with the same scratch script (func, slow, the
project's constraints, placement estimate; ``repair_timing -setup
-repair_tns 100`` on ``3_5_place_dp.odb``):

=============================  ==============  ==============  =========
Placement                      From dr_tready  From dr_tready  func TNS
                               placed          repaired        repaired
=============================  ==============  ==============  =========
Shifting queue (6618e26)       -2.199 ns       -0.586 ns       -27.18 ns
Port register and ring         -0.736 ns       +0.003 ns       -15.67 ns
=============================  ==============  ==============  =========

The placement judge (``make -C flow top-judge``, scan-free constraints) on
the change: placed WNS -1.843 ns, TNS -185.64 ns; repaired -1.530 ns,
-16.12 ns; global routes -1.977 ns, -126.06 ns (before the reset change,
89a9ef9: repaired -1.723 ns, -59.54 ns; routes -1.508 ns, -84.39 ns). The
repaired worst paths run from ``rst_n`` to the tiles' resets and the
accumulate pipelines' clears (the capture mode's reset path); on the
global routes the worst is from ``fp_tvalid`` to the feeder's
``sample_q[0]`` through a chain of five ``buf_1`` (about 4.4 ns), and the
worst from ``dr_tready`` ends at the ring's write counter with +0.742 ns.
The port register stands at x = 2,008 um, 2.3 mm from the drain ports,
so the drain's outputs carry that distance.

10. The ECO Passes' Stops
=========================

Both stops were replayed on a scratch copy of the first routed top of
the changed RTL, from the database that the trim pass had started from.

The drive steps. ``replace_cell``, with which the drive step sizes a
driver up, leaves the swapped cell's nets invalid in OpenROAD's
parasitics estimator, and the next ``insert_buffer`` refuses to start on
them with EST-0104. A trace in the second trim pass showed the order::

   DEBUG drive: replace _17573_ sg13g2_nand2_2
   DEBUG drive: insert on _04378_
   [ERROR EST-0104] inconsistent parasitics state

The first trim pass had stopped the same way in the clock drive step,
after the drive step's two swaps. From 93ef193 the drive step swaps its
drivers after all its buffers are in, the clock drive step moves its
buffers and reconnects its new buffers' inputs after all its buffers are
in, and each then estimates every net and reads the round's extraction
again. On the replay both drive steps of the second trim pass ran (one
driver sized up, one buffer, one clock buffer).

The clock trim. A drive pass had put clock buffer ``eco_clock1_017441``
in front of ``eco_clock1_016801``. The trim's first step moved both
beside the tree buffer above them, which left the first one with no load;
the global router gives a net with its driver alone no route, and the
detailed router stopped on it::

   [ERROR DRT-0222] Pin eco_clock1_017441/X is not visited by any guide

From c71c46c such a buffer is taken out with its net. On the replay the
first trim pass took one out, routed, and kept its round: 272 misses,
setup -0.5566 ns, and the registers of top and tiles from 2.685 to 3.319
ns at the slow corner, a spread of 0.634 ns (0.899 ns before the pass).

The design repair after a drive step. On the new layout (section 11)
each drive pass sized the last ``sg13g2_buf_1`` of the capture reset path
to the accumulate pipeline's registers up, and the design repair that
followed, judging the net on its Steiner estimate, put a new
``sg13g2_buf_1`` in front of the same eight loads (0.25 pF routed, 1.58
ns of slew) in each pass, so that path went from -0.677 ns to -1.226,
-0.927 and -1.457 ns. From 38082c6 the nets whose drivers the drive step
sized or buffered are held from the design and setup repairs and
released for hold repair. One clock sink stopped a clock drive step:
``u_bist_access.bist_active``, which the drive step had sized and held,
could not move to a new clock buffer (ODB-1211, then RSZ-3006); from
f7f453b such a sink stays on its net.

The repair after the trims. The first repair pass after the two trim
passes (``5_9_repair``) crashed four times in a row, each time in the
global router's callbacks inside the setup repair: signal 11 in
``GlobalRouter::getPinGridPositions`` from ``UnbufferMove`` and, with
buffer removal left out (2edd0c4), from ``BufferMove``; then, with
rebuffering left out as well (a74dabe) and with a fresh estimate and
read before each repair (ff14da4), in ``GlobalRouter::addDirtyNet`` from
a pin swap and from a cell swap. The design repair before it ran each
time. The cause in the router's state after the trim passes was not
found. From b4be87f the passes after the trims (``5_9_repair``,
``5_10_repair`` and a new ``5_10_drive``) leave the setup repair out and
take setup misses by their drive steps (``ECO_SETUP_REPAIR=0``).

11. The Top's Second Layout of the New RTL
==========================================

The build is the checkout of the first layout (section 6) moved to
796b579 for the top's synthesis to detailed routing and then to each
later commit up to b4be87f as the ECO passes went on; each pass read its
scripts when it began. The tile was not rebuilt.

The tile's whole sign-off run at f7f453b (``make signoff-tile``, four
threads): SIGNOFF PASS, 29 checks, record 21 of 21, setup +0.26887 ns,
hold +0.031335 ns, power 25.078 mW, the same figures as before.

The top's synthesis to detailed routing took 22 minutes at eight
threads: global routing 5 min 24 s without overflow, detailed routing 11
min 50 s ending with no violation. The ECO passes, each round timed on
sign-off's extraction with the flow's scan-free constraints:

=========================  ======  ===========  ===========  ==========
Pass and round             Misses  Setup        Hold         Spread
=========================  ======  ===========  ===========  ==========
``5_4_eco``, round 0       424     -0.9825 ns   -0.0714 ns
``5_4_eco``, round 2       42      -0.4486 ns   +0.0232 ns
``5_5_drive``, round 1     3       -0.6772 ns   +0.0236 ns
``5_6_drive``, round 1     8       -1.2261 ns   +0.0236 ns   (not kept)
``5_7_trim``, round 1      13      -0.9271 ns   +0.0413 ns   0.532 ns
``5_8_trim``, round 1      8       -1.4570 ns   +0.0444 ns   0.477 ns
``5_9_repair``, round 1    0       +0.0165 ns   +0.0472 ns
``5_10_repair``, round 0   0       +0.0165 ns   +0.0472 ns
``5_10_drive``, round 0    0       +0.0165 ns   +0.0472 ns
``5_11_diodes``, round 1   0       +0.0165 ns   +0.0466 ns
=========================  ======  ===========  ===========  ==========

The spread is that of the registers of top and tiles at the slow corner
(0.742 ns before the trim passes). After ``5_5_drive`` every miss is in
capture mode at the slow corner, on the reset path from ``rst_n`` to the
clears of accumulate pipeline 1 (recovery, ``valid1_q`` and seven more
registers); func and shift have no miss. No miss is at the drain. In
``5_9_repair`` (b4be87f: no setup repair, the drive step's nets held) the
drive step sized the last ``sg13g2_buf_1`` of that path up and no repair
put one back, and the round had no miss. The first ``5_11_diodes``
(with its design and setup repair) put it back (8 misses, -1.6927 ns) and
was undone from its input database; run again without them (429a539) it
added 13 antenna diodes and kept no miss. The fill stage then ran on the
routed top for the first time (429a539, after its keep-out list had
stopped the shell): 388,359 fill shapes from Metal1 to TopMetal1 stand,
after 27,338 over the SRAMs and tiles were taken out again.

Flat timing with the clear arcs, on sign-off's extraction of the
``5_8_trim`` round (``scripts/flat_timing.tcl``, six runs, with the
tile's netlist and extraction from its whole run):

========  =======  =================  ==========  ======  =================
Corner    Mode     Setup              Hold        Spread  Clear arcs, held
========  =======  =================  ==========  ======  =================
slow      func     +0.031 ns          +0.075 ns   0.477   no path
slow      shift    +14.309 ns         +0.075 ns   0.477   no path
slow      capture  -1.457 ns, miss    +0.075 ns   0.477   no path
fast      func     +2.182 ns          +0.044 ns   0.288   no path
fast      shift    +17.896 ns         +0.044 ns   0.288   no path
fast      capture  +1.762 ns          +0.044 ns   0.288   no path
========  =======  =================  ==========  ======  =================

"No path" holds for setup and hold in each of the three held groups
(ports, ``clk`` to ``axil_clk``, ``axil_clk`` to ``clk``). The
same-clock groups, for information, report paths through a clear into
registers without reset, for instance -2.719 ns at slow func from
``core_rst_q`` to ``u_tile1``'s accumulator row registers, which take
no reset and hold no defined value until they are written.

12. The Top's Whole Sign-Off Run on the Second Layout
=====================================================

After the fill stage the top's finish and GDS ran, and its views were
written from sign-off's export at each corner's RC (``make -C flow
top-views``). The top's whole sign-off run (``make signoff-top``, eight
threads, checkout at 429a539; its verdict lines are in
``hesdin_bp_signoff_current_rtl.txt``) ended SIGNOFF FAIL with 26 checks
passed and five failed:

* crossings: ``u_axil_rst_sync.stage1_q`` feeds the register file's clear
  (``clear_n_out = stage1_q && stage2_q`` of ``reset_sync``, from f6aafa3)
  as well as stage 2, and sign-off requires stage 1 of a synchronizer to
  feed one flip-flop of its own clock and nothing else. This is a fault
  of the changed RTL.
* routing: three shorts between the ports ``axil_araddr[0]``,
  ``axil_araddr[1]`` and ``axil_awaddr[1]`` and Metal3 fill at x = 0.400
  um on the west edge; drc: one M3Fil.c (filler to Metal3 spacing, 0.42
  um) at (0.56, 1274.10) um. The fill stage keeps 0.6 um from the outline
  but not from the port pins, which reach into the die.
* electrical: ``u_fbank1.u_macro/B_DOUT[27]`` drives 64.99 fF at the slow
  corner in each mode, 0.99 fF over the 64 fF limit.
* record: timed endpoints 33,210 against 33,988 recorded (within 680) and
  excepted endpoints 2,594 against 2,544; the record holds the earlier
  layout's figures.

Its other checks passed, among them slack (57 of 57: setup +0.016492 ns,
hold +0.04657 ns), corners, clocks (clock skew 0.455 ns, port skew 0.216
ns, clock slew 127.6 ps), lvs, antenna, equiv, gatesim, power (147.3 mW),
grid (IR drop 0.061%), bench (update rate 3.132), coverage (99.8% of
lines, 99.75% of branches) and mutants (93.3%, control 95%). The flow's
ECO timing and sign-off's agree within 2 ps in every timing class, but
the capacitance class differs at the slow corner: sign-off counts
``B_DOUT[27]`` over its limit and the ECO's report counts none (``make
correlation``, run again once sign-off's report existed; it ends with
status 0 and lists the differing pins).

The project's own checks on the final databases (``make -k -j 3
own-checks`` beside the sign-off run): tile utilization 59.44%, tile
channels, tile pin pairs, hold buffer area, clock gates (77 in the tile,
52 in the top), the four-state reset check (8 runs), the strict antenna
deck on the top's GDS (8 gates standing at a ratio up to 220), the
scan shift of the tile's 4 and the top's 8 chains and the idle power
ratio (2.60% at the typical corner, limit 15%) pass. The port diode check fails on 2 of 468 top gate inputs driven
by tiles: ``eco_drive1_715136/A`` and ``_21264_/A1`` have their diode
joined through Metal3 while the pin is reached through Metal2.

Flat timing with the clear arcs on the final databases (the command of
``make flat-timing`` for each corner and mode, run by hand on the own
checks' exports of both levels while the own checks' queue was busy; the
own checks' own flat timing then gave the same six lines):

========  =======  ==========  ==========  ======  =================
Corner    Mode     Setup       Hold        Spread  Clear arcs, held
========  =======  ==========  ==========  ======  =================
slow      func     +0.031 ns   +0.075 ns   0.477   no path
slow      shift    +15.597 ns  +0.075 ns   0.477   no path
slow      capture  +0.016 ns   +0.075 ns   0.477   no path
fast      func     +2.182 ns   +0.047 ns   0.288   no path
fast      shift    +18.058 ns  +0.047 ns   0.288   no path
fast      capture  +2.182 ns   +0.047 ns   0.288   no path
========  =======  ==========  ==========  ======  =================

All six pass. In each, the three held groups (ports, ``clk`` to
``axil_clk``, ``axil_clk`` to ``clk``) have no path for setup or hold.

13. The Mends After the Second Layout
=====================================

The register file's clear. The register file now takes
``axil_rst_sync_n``, the output of ``u_axil_rst_sync``, as its
synchronous clear, and ``reset_sync`` has no second output (89c7dbe).
Stage 1 of each synchronizer feeds stage 2 alone. The register file
enters reset one ``axil_clk`` edge later than before (the third edge
after ``axil_rst_n`` falls) and leaves it at the same edge; the core's
edges do not change (Hesdin-BP Specification, section 8.3). The reset
edge trials of ``+test=resets`` now follow ``axil_awready``,
``axil_wready`` and ``axil_arready`` at each ``axil_clk`` edge around both
changes of ``axil_rst_n``, and the reset quiet checker holds the register
port quiet from the third edge (707e009). Sign-off's lock, design and
bench checks pass on this RTL (16 bench runs). The same bench on the RTL
before the change fails ``test=resets`` with four errors, one per
``axil_rst_n`` trial::

   BENCH ERROR cycle 8651 (64884.4 ns): resets edges axil_rst_n, footprint
   flowing, axil_clk 0 at the fall: awready 0 wready 0 arready 0 after
   axil_clk edge 2 of axil_rst_n falling, expected 111 (change at edge 3)

The fill at the port pins. ``density_fill`` keeps its shapes off routed
wires but not off pin shapes. The fill stage now takes out every fill
shape within the layer's fill-to-shape space of a port pin (3e44e25). On
the second layout's fill input this took out four more Metal3 shapes
(46,835 Metal3 fill shapes instead of 46,839).

The capacitance at the SRAM outputs. The fill adds coupling after the
last ECO pass, so a long net that the pass sees just under its limit can
end over it: ``B_DOUT[27]`` of F1 (a net to a multiplexer beside the SRAM
and to a read crossbar register about 230 um away) read
64.99 fF at sign-off's slow corner against the SRAM's 64 fF. The drive
steps now also take every macro output net over 90% of its capacitance
limit in any scene and buffer it at the driver. On the second layout's
diodes pass input with sign-off's slow extraction of its final database
(a scratch session with the step's code), seven nets are over
90%: ``B_DOUT[26]`` and ``B_DOUT[27]`` of F1, ``B_DOUT[0]`` of F2,
``B_DOUT[9]`` of F6 and one output each of accumulator banks 0, 1 and 2.

The diode joins. The two gates that the port diode check failed were an
ECO buffer on a tile output (``eco_drive1_715136``), whose diode the
diodes pass had placed but the router joined over Metal3, and a
synthesized gate (``_21264_``) whose diode from before global routing
stands in the gate's row. The diodes pass now also places a diode for
each gate that the port diode check lists as a miss on the pass's input
database (``check_port_diodes.py --list``), and a second diodes pass
(``5_11_diodes2``) takes the misses left after the first; it is skipped
when the list is empty. On the second layout's diodes pass input the
list held 12 gates (11 without a diode and ``_21264_``), and the step
placed 12 diodes, one per gate.

14. The Top's Third Layout of the New RTL
=========================================

The build is the checkout of the first layout (section 6) with the top's
build folder cleared and the checkout moved to 89c7dbe for the top's
synthesis to detailed routing, to 707e009 for its ECO passes, to 2abc5aa
from ``5_10_repair`` on and to a7347ad for the diodes passes, fill, finish
and views; each pass read its scripts when it began. The tile was not
rebuilt, and its whole sign-off run at 707e009 (``make signoff-tile``,
four threads) gives SIGNOFF PASS, 29 checks, record 21 of 21, setup
+0.26887 ns, hold +0.031335 ns, power 25.078 mW, as before.

Synthesis to detailed routing took 34 minutes at eight threads beside the
bench and the tile's sign-off run: global routing 11 min 3 s without
overflow, detailed routing 9 min 58 s ending with no violation. The ECO
passes, each round timed on sign-off's extraction with the flow's
scan-free constraints:

===============================  ======  ===========  ===========  ==========
Pass and round                   Misses  Setup        Hold         Spread
===============================  ======  ===========  ===========  ==========
``5_4_eco``, round 0             367     -1.1123 ns   -0.0440 ns
``5_4_eco``, round 2             31      -0.9468 ns   +0.0504 ns
``5_5_drive``, round 1           65      -0.2633 ns   -0.0576 ns   (not kept)
``5_6_drive``, round 1           65      -0.2633 ns   -0.0576 ns   (not kept)
``5_7_trim``, round 1            1       +0.0393 ns   +0.0002 ns   0.632 ns
``5_8_trim``, round 1            0       +0.0690 ns   +0.0500 ns   0.526 ns
``5_9_repair``, round 1          2       -0.0197 ns   +0.0514 ns   (not kept)
``5_10_repair``, round 1         0       +0.0244 ns   +0.0514 ns
``5_10_drive``, round 0          0       +0.0244 ns   +0.0514 ns
``5_11_diodes``, round 1         0       +0.0221 ns   +0.0514 ns
===============================  ======  ===========  ===========  ==========

The spread is that of the registers of top and tiles at the slow corner
(0.852 ns before the trim passes). A pass's round 0 is timed on a new
extraction of the database that the last pass kept, and it can differ
from that pass's last figures: ``5_8_trim`` ended at +0.0690 ns and
``5_9_repair`` began at two misses of -0.0197 ns. The 31 misses after
``5_4_eco`` are led by paths from tile 0's ``ac_valid`` through
``sg13g2_nor3_2`` and ``sg13g2_nand4_1`` gates on long nets (2.16 and
1.88 ns of slew) to the sequencer's state register. The drive passes
mended those, but their round also lengthened the net of a
``sg13g2_nand2_2`` after ``dr_tready`` from 132 to 202 fF, and with 60
setup misses at the drain and five hold misses at an SRAM BIST input
neither round was kept. The trim passes ran the same drive step and kept
their rounds. The two misses left for ``5_9_repair`` were the
``dr_tready`` paths through that ``sg13g2_nand2_2`` (132 fF at 0.65 ns of
slew); the drive step found no stronger ``nand2`` and buffered only edges
over 0.8 ns, and the passes after the trims run no setup repair. From
2abc5aa the drive step buffers a gate on a failing path that has no
stronger size, and in ``5_10_repair`` it added one ``sg13g2_buf_8``
(0 misses).

The first diodes pass (``5_11_diodes`` at 2abc5aa) added 12 diodes, ten
for the gates that the port diode check listed on its input (all without
a diode on their net) and two at SRAM inputs, and the check then passed
on 491 of 491 gates, so the second diodes pass was skipped. The fill, the
finish and the views followed, and the top's whole sign-off run
(``signoff run signoff/hesdin_bp.toml --record``, eight threads) ended
SIGNOFF FAIL with 29 checks passed and one failed: electrical, slew at
the slow corner in each mode, 4 pins over, worst 2.53 ns at
``g_accumulate[2].u_accumulate_pipeline.addr1_q[2]``'s D pin and its
diode against 2.507 ns, on a tile output's net. The ECO's last round had
no pin over a limit, so the fill's coupling had pushed that net over, as
it had ``B_DOUT[27]`` on the second layout. Crossings, routing, DRC and
the capacitance items passed (worst capacitance 299.7 fF against 300 fF
at a standard cell's output, 52.3 fF of 64 fF at an SRAM output at the
typical corner). The four-state reset check of the own checks failed on
this layout with 80 unknown samples of the AXI4-Lite handshake outputs
after power-up, because it was armed at the second ``axil_clk`` edge; it
is armed at the third from c03e873 and passed on the same netlist.

From a7347ad the drive step also takes every macro output (SRAM and tile
pins) with a pin over 90% of its slew or capacitance limit, and the first
diodes pass runs the drive step. On that layout's diodes output with
sign-off's filled extraction at the slow corner the list holds 14 nets,
13 tile outputs to the accumulate pipelines and one SRAM ``B_DOUT``. The
diodes passes were run again from the first one's input database:

===============================  ======  ===========  ===========
Pass and round                   Misses  Setup        Hold
===============================  ======  ===========  ===========
``5_11_diodes``, round 1         0       +0.0221 ns   +0.0513 ns
``5_11_diodes2``, round 1        0       +0.0331 ns   +0.0513 ns
===============================  ======  ===========  ===========

``5_11_diodes`` buffered 12 macro outputs (the ECO's timing before fill)
and added 24 diodes: ten for the listed gates, twelve for the new
buffers and two at SRAM inputs. The port diode check then listed two of
the new buffers, ``eco_drive1_615550`` and ``eco_drive1_715551``, whose
diodes the router joined later than the tile's output, and
``5_11_diodes2`` added a diode for each. The fill stage left 388,333 fill
shapes from Metal1 to TopMetal1, with every shape near one of the 1,526
port pin shapes taken out.

15. The Top's Whole Sign-Off Run and Own Checks on the Third Layout
===================================================================

The top's whole sign-off run on the final databases (``signoff run
signoff/hesdin_bp.toml --out build/signoff/hesdin_bp -j 8 --record``,
checkout at a7347ad) gives SIGNOFF PASS with 30 checks
passed; the record check is not compared in a run that writes the record,
and it wrote the top's 20 figures to ``signoff.csv``. A second whole run of
the same checkout without ``--record`` (``--out
build/signoff/hesdin_bp_check``; its verdict lines are in
``hesdin_bp_signoff_current_rtl.txt``) gives SIGNOFF PASS with 31 checks,
record 22 of 22, and the same figures.

=============================  ==========================================
Check                          Result
=============================  ==========================================
slack                          57 of 57, setup +0.025709 ns, hold +0.051344 ns
crossings                      6 of 6
electrical                     28 of 28; nearest its limit at slow:
                               slew 0.5734 of 0.5952 ns at an SRAM
                               address pin, capacitance 299.9 of 300 fF at
                               a standard cell's output
routing, drc, lvs, antenna     pass, 0 router and 0 DRC violations
clocks                         24 of 24, clock slew 137.2 ps, port skew
                               0.248 ns at ``clk`` (slow)
power, grid                    147.2 mW; IR drop 0.062%
bench, coverage, mutants       16 of 16; 99.8% of lines, 99.75% of
                               branches; 93.3%, control 95%
equiv, rtl, gatesim            pass
=============================  ==========================================

The flow's ECO timing and sign-off's agree within 7 ps in every timing
class, and the slew and capacitance pin lists agree (``make
correlation``, run once sign-off's report existed;
``correlation_hesdin_bp.txt``).

The project's own checks on the final databases (``make -k -j 3
own-checks`` beside the sign-off run): tile utilization 59.44%, tile
channels 11.84 um, tile pin pairs, hold buffer area (top 4.52%), the
port diode check (151 tile inputs and 483 top gate inputs), clock gates
(77 and 52), the four-state reset check (8 runs), the strict antenna deck
on the top's GDS (2 gates standing at a ratio up to 220) and the scan
shift of the tile's 4 and the top's 8 chains pass, and the idle power
ratio is 2.36% at the typical corner (limit 15%). The own checks' run of
the correlation ended with status 1 because sign-off's report did not
exist yet; run again after the sign-off run it passed. Flat timing
fails, below.

Flat timing with the clear arcs (``make flat-timing``, on the own
checks' exports of both levels):

========  =======  ==================  ==========  ======  =================
Corner    Mode     Setup               Hold        Spread  Clear arcs, held
========  =======  ==================  ==========  ======  =================
slow      func     -0.063 ns, miss     +0.162 ns   0.527   no path
slow      shift    +15.766 ns          +0.162 ns   0.527   no path
slow      capture  -0.063 ns, miss     +0.162 ns   0.527   no path
fast      func     +2.148 ns           +0.051 ns   0.322   no path
fast      shift    +18.177 ns          +0.051 ns   0.322   no path
fast      capture  +2.148 ns           +0.051 ns   0.322   no path
========  =======  ==================  ==========  ======  =================

In each run the three held groups (ports, ``clk`` to ``axil_clk``,
``axil_clk`` to ``clk``) have no path for setup or hold. The one failing
endpoint at slow func and capture is a scan data pin: from ``scan_in[1]``
to ``u_tile0/u_view_queue.view_r0[3]``'s SCD pin::

   3.750    6.735 ^ input external delay
   0.616    7.357 ^ input205/X (sg13g2_buf_2)          0.257 pF, 0.817 ns slew
   1.051    8.408 ^ place10970/X (sg13g2_buf_2)        0.286 pF, 0.910 ns slew
   1.069    9.477 ^ u_tile0/hold8443/X (sg13g2_dlygate4sd3_1)
   0.171    9.647 ^ u_tile0/scan_port_21004/X (sg13g2_buf_2)
            9.650   data arrival time, 9.588 required, -0.063 slack

The constraints give the scan ports their outside delay in func and
capture as well, and the scan flop's SCD check does not depend on
``scan_en``, so the path is timed although ``scan_en`` is 0 in both
modes. The ECO passes time with the flow's scan-free constraints, in
which the scan ports have no outside delay, so they saw 3.75 ns more
slack and left the two ``sg13g2_buf_2`` on their long nets. Sign-off's
slack check, which times the tiles by their Liberty views, passes the
same path. The miss stands as a pending row of the own checks; the mend
(the ECO's timing with the scan ports' delays of the mode, or a buffer on
the two nets) needs a pass of the flow and has no run yet.

16. Not Run Yet
===============

The top's release run of the changed RTL, its density variants, the
kit's extra DRC on its filled GDS and its timing with the fill grounded
have no result. The tile's fill predates the fill stage's keep-out around
the port pins (3e44e25); its layout and sign-off are those of build A.
