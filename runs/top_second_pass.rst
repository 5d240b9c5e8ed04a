=========================================
Hesdin-BP Run Record: Top Second Pass
=========================================

1. Scope
========

The top was built again on outline 4 (Hesdin-BP Specification, section
11) with the placement fences of the congestion study, on the tile views
of the tile's second ECO. Three builds and one ECO were run, each from the
committed flow of its time with eight threads, in the order below. Slack
is at the slow corner. Sign-off figures come from ``signoff run
signoff/hesdin_bp.toml --only parasitics,slack,clocks,electrical`` on the
build's final database. The whole sign-off run of the last database is in
section 5.

2. First Build on Outline 4
===========================

The flow as of commit 37443c9 ran from synthesis to GDS in about an hour.
Global routing ended without overflow, so the repair on global routes ran
(setup +0.054 ns and hold within 0.04 ns, the flow's 0.05 ns margins
included). Detailed routing ended clean after its fourth pass.

.. code-block:: text

   Total          2383820        582002           24.41%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Sign-off timing found the misses below.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.7477 ns, u_bist_access.g_bank[7].data_q[23] to bist_dout[23]; 718 endpoints
   fail hold/func/slow_1p08V_125C: -0.66734 ns, u_footprint_feeder.origin_q[24] to u_core_sequencer.go_half_q SCD
   fail slew/func/typ_1p20V_25C: 286.49 ps (at most 150), u_clock_control.drain_enable CLK; 31 of 3450 pins over
   fail slew/func/slow_1p08V_125C: 484 pins over; worst hold13233/A 4.511 ns (at most 2.507)

The clock misses had two causes, read from the routed database. The
feeder's clock gate ``u_cg_feeder`` stood at x = 1,392 um, placed with its
enable logic, while the root of its branch was at x = 166 um, so the gate's
own cell (the kit's only size of ``sg13g2_slgcp_1``) drove 1.2 mm of wire
with 1.23 ns of slew. The hold misses sit behind that branch. Second, the
tree builder drove sparse sinks from a branch point far away: the leaf
buffer of ``clknet_5_18_0_clk_regs`` stood 500 um from its five sinks, and
wires from ``wire12462`` and ``wire12463`` ran 1.4 mm to one gate and one
register each.

3. Clock Tree Changes
=====================

Each RTL clock gate now goes to the centre of its loads before
legalization (``top_pre_detail_place.tcl``, 52 gates, gates that drive
gates last). After the tree, ``post_cts.tcl`` gives every group of clock
loads more than 300 um from its driver a buffer at the group's centre,
with a repeater for each further 600 um (217 buffers on 1,373 clock
nets). The second build, with the gates moved alone, stopped in the
repair after global routing:

.. code-block:: text

   [ERROR GRT-0183] Net delaynet_148_clk: heap underflow during 3D maze routing.

The tree's non-default rules are now taken off every net before global
routing (231 nets), since the router had dropped them under congestion
anyway. The third build, with all three changes, ran to GDS.

=============================  ======================  ======================
Figure                         First build             Third build
=============================  ======================  ======================
Hold after the tree            -0.410 ns               +0.024 ns
Setup after global routing     +0.004 ns               -0.154 ns
Global routing overflow        0                       0
Detailed routing violations    0                       0
=============================  ======================  ======================

The setup miss after global routing is ``accumulate_busy`` into
``u_core_sequencer.state_q`` (Hesdin-BP Run Record: Top Routing
Congestion, section 5).

4. ECO on the Third Build
=========================

``make -C flow top-eco`` extracted the routed top with sign-off and ran
the tile's ECO script on it (repair of slew, capacitance, setup and hold
on sign-off's parasitics, then incremental routing and antenna repair).
It inserted 233 buffers for slew and capacitance, resized 147 cells for
setup and added 135 hold buffers. Setup repair stopped at -2.05 ns on the
BIST read-back, where the rebuffering failed (RSZ-0075 on
``u_bist_access.g_bank[11].data_q[7]``). Detailed routing ended clean, and
the antenna repair left no violation. Sign-off timing on the result:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -4.5737 ns, bist_addr[4] to u_fbank3.u_macro/A_BIST_ADDR[4]; 1107 of 10223 endpoints miss
   fail recovery/capture/slow_1p08V_125C: -0.55707 ns, rst_n to u_read_crossbar.g_bank[2].u_arbiter.read_issued_q RESET_B
   fail port_skew/func/slow_1p08V_125C/clk: 0.79438 ns (at most 0.5), u_footprint_feeder.sample_q[0][9] CLK at 5.387, mean 4.593
   fail slew/func/slow_1p08V_125C: 388 pins over; worst u_fbank3.u_macro/A_BIST_DIN[11] 2.659 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 30 pins over; worst wire15324/X 442.4 fF (at most 300)
   figures: period_ns=7.5 setup_slack_ns=-4.5737 hold_slack_ns=0.003336

Hold now passes in every mode and corner, and no clock pin is over the
slew limit. The worst setup paths are on the BIST bus, which runs
combinationally from the north ports to the BIST pins of all 24 SRAM
ports with half the period outside the block. On ``bist_addr[4]`` the
hold repair placed three delay cells (1.4 ns in ``hold15564`` alone,
driving 151 fF), and a ``sg13g2_buf_1`` drives nine bank pins, so the
data reaches u_fbank3 at 15.63 ns against about 11 ns required. The
ECO repaired slew on estimated wires, and the detoured routes of these
nets leave them over the limit again. The port skew miss comes from the
new buffers in front of the feeder's sample registers.

5. Whole Sign-Off Run
=====================

``signoff run signoff/hesdin_bp.toml -j 8 --record`` ran whole at commit
10bc994 from a separate checkout, on the third build after its ECO. Its
verdict lines, with long notes cut, are in ``hesdin_bp_signoff.txt``
and its figures in ``signoff.csv``. It ended::

   SIGNOFF FAIL hesdin_bp (not signed off): 25 passed; failed: routing,
   lvs; open: slack, clocks, electrical

* Passed: lock, design, size, structure, equiv, antenna, placement, bench
  (15 of 15), crossings, grid, parasitics, coverage, corners, gatesim (22
  of 22), exceptions, constrained, sdc, power, macros, ir, rtl, mutants,
  drc (3 of 3, the kit's main rules; ``extra_rules = false``, density not
  checked), levels and goals.
* routing and lvs failed only on their pending rows, which no longer
  matched a miss (6 of 7 and 11 of 12 items passed). The rows were
  removed. ``signoff run --only routing,clocks`` with the new pending file
  then passed routing and left clocks open on port skew alone; LVS was not
  run again.
* Open: slack, clocks and electrical, with the figures of section 4,
  stand in ``signoff/pending``.

``make own-checks`` ran on the same layouts at commit 10bc994:

* Tile utilization 59.45%, channels 11.84 um, tile pin pairs, clock gates
  on ``scan_en``, four-state reset and the tile's scan shift (four
  chains) pass.
* Hold buffers: tile 0.37%, top 6.71% of cell area, under 8%.
* Flat timing fails: setup -4.568 ns at the slow corner in func and
  capture on the BIST bus; hold +0.052 ns slow and +0.003 ns fast; clock
  spread 1.453 ns slow (top arrivals 4.33 to 5.66 ns, tiles 4.21 to
  5.17 ns) and 0.692 ns fast, against 0.6 ns.
* The top's scan shift simulation and the idle power ratio had not ended
  when the run was cut off; their last figures are those of the first
  pass (Own Simulation Checks).

6. Not Run or Open
==================

* The BIST bus needs a register stage at the ports or beside each bank
  row to meet setup with half the period outside. That is an RTL change
  after the freeze, and the BIST latency of the interface (Hesdin-BP
  Interface, section 11) would change with it. It was not made.
* The BIST read-back tree (12 banks of 32 bits into ``bist_dout``) stays
  over a cycle on the weak gates that drive its long wires.
* The first build's ECO, made only to try the script on the top, was not
  signed off.
* The third build's clock tree stage ran with four threads, while the
  flow pins eight for the top. The tree builder and the repair after it
  run on one thread, so no difference is expected, but the build was not
  repeated at eight.
