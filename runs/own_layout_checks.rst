=============================
Own Layout and Timing Checks
=============================

1. Checks
=========

Hesdin-BP has targets in the specification (Hesdin-BP Specification,
section 12) that the sign-off command does not measure: tile utilization,
channel width, equal offsets of the tile-to-tile pin pairs, the share of hold
buffers and the clock skew across top and tiles. Each is held by a short
script in ``scripts/``, listed below. Every script exits with 0 when its
target is met, 1 when it is missed and 2 when it cannot run (missing file,
database or report section, unparsed line). A crash of the tool also ends
with a non-zero code.

==========================  ===================  ===============================  ==============================
Script                      Tool                 Target                           Final input (default)
==========================  ===================  ===============================  ==============================
``tile_utilization.py``     openroad -python     58% within 2 points              tile ``6_final.odb``
``tile_channels.py``        openroad -python     at most 12 um                    top ``6_final.odb``
``tile_pin_pairs.py``       openroad -python     equal offsets, no unmatched pin  top ``6_final.odb``, tile LEF
``hold_buffer_area.py``     openroad -python     under 8% per level               both ``6_final.odb``
``check_clock_gates.py``    openroad -python     slgcp only, SCE on ``scan_en``   synthesis and ``6_final.odb``
``flat_timing.tcl``         sta                  no negative slack, skew 0.6 ns   sign-off's netlists and SPEF
==========================  ===================  ===============================  ==============================

The rules behind the figures are these.

* Utilization is the standard-cell area over the core area. Cells are
  counted as the flow's ``report_design_area`` counts them: every instance
  except the ``CLASS CORE SPACER`` masters (``sg13g2_fill_*`` and
  ``sg13g2_decap_*``). The IHP SG13G2 platform places no tap or endcap
  cells, so none are counted, and antenna diodes are counted. The tile
  passes from 56.0% to 60.0%, because the tile is sized for 58%.
* A channel is the gap between the bounding boxes of ``u_tileN`` and
  ``u_tile(N+1)``. Every tile must also stand on the south edge in order
  from west to east.
* A pin pair is a west pin (``vb_in_*``, ``cc_in_*``, ``st_in_*``,
  ``scan_in[k]``) and its east twin (``vb_out_*``, ``cc_out_*``,
  ``st_out_*``, ``scan_out[k]``). In the tile LEF both pins must lie on
  their edges at the same y. In the top every net from an east pin of
  ``u_tileN`` must reach the twin west pin of ``u_tile(N+1)`` alone (antenna
  diodes excepted) and both pins must have the same y. The table is written
  to ``build/layoutcheck/tile_pin_pairs.txt``.
* Hold buffers are the instances named ``hold<N>``, the name that
  ``repair_timing`` gives every buffer inserted by hold repair. Their area
  is divided by the level's standard-cell area without fill, decap and
  macros. A database from before flow stage 4 is refused, because hold is
  first repaired after the clock tree. The RSZ-0032 line of the log is not
  used, because its count restarts during a repair. A later clock-tree run
  of the top (database dca6393575cd) logged ``Inserted 7 hold buffers``
  and holds 1,290 buffers named ``hold<N>`` (4.83%).
* Flat timing reads each level's netlist and SPEF as sign-off exports and
  extracts them (``layout/final.v`` and ``parasitics/CORNER.spef`` of a
  sign-off output folder): the top's, and the tile's (module ``bp_tile``)
  for its four instances with ``read_spef -path u_tileN``. It adds the kit
  Liberty of one corner with the SRAM Liberty, and
  ``constraints/hesdin_bp.sdc`` with ``::clock_tree_built`` set. One sta
  session runs one corner in one mode (``SIGNOFF_MODE``). The skew is
  the spread of the late arrival of the rising edge of ``clk`` over the
  clock pins of every flip-flop and SRAM, top and tiles together. Latches
  and clock gates are left out.

2. Results
==========

The tile was read at its routed database. The top had not been routed when
the first three checks of the top were run, so they read its clock-tree
database (``4_cts.odb``, copied to ``build/layoutcheck/top_cts/``). Flat
timing was run later on the final layouts of both levels (section 3). Each
database is named below by the first digits of its SHA-1.

===================  ====================================  ==========================================  ======
Check                Database read                         Figure                                      Result
===================  ====================================  ==========================================  ======
Tile utilization     tile ``6_final.odb`` (4e43e03e1b16)   59.45% (607,212.5 of 1,021,405.6 um2)       pass
Channel width        top ``4_cts.odb`` (c4b6293b4e8e)      11.84 um, all three channels                pass
Pin pairs, tile LEF  ``views/bp_tile.lef`` (106465ebcdac)  81 pairs, all equal                         pass
Pin pairs, top nets  top ``4_cts.odb`` (c4b6293b4e8e)      243 nets, all equal                         pass
Hold buffers, tile   tile ``6_final.odb`` (4e43e03e1b16)   136 buffers, 2,220.8 um2, 0.37%             pass
Hold buffers, top    top ``4_cts.odb`` (c4b6293b4e8e)      1,387 buffers, 22,649.2 um2, 5.17%          pass
Flat timing          both ``6_final.odb`` (section 3)      setup -4.447, hold -0.788, spread 1.182 ns  fail
===================  ====================================  ==========================================  ======

The routed tile holds 30,571 counted cells, 54 of them antenna diodes, and
118,467 fill and decap cells that are left out. The flow's own report of the
same database reads ``Design area 607213 um^2 59% utilization``. Every hold
buffer at both levels is ``sg13g2_dlygate4sd3_1``.

3. Flat Timing on the Final Layouts
===================================

Flat timing read the tile's ``6_final.odb`` (c88a300224f1) and the top's
``6_final.odb`` (807648fb4016). Netlists and SPEF are sign-off's own export
and extraction of these databases. The tile's came from its last whole
sign-off run. No whole run of the top had
extracted its parasitics yet, so the top's came from a run of the
parasitics check alone (``signoff run signoff/hesdin_bp.toml --only
parasitics``), which passed its three items. ``make flat-timing`` runs the
same extraction for both levels into ``build/layoutcheck/signoff/`` and
then the six sessions. Its tile SPEF and netlist equal the whole run's
apart from the SPEF date line, and its figures equal those of the first
sessions to the last digit. The logs are
``build/layoutcheck/flat_timing_CORNER_MODE.log``.

Sign-off's export leaves out only the cells without a signal pin (fill and
decap), so the antenna diodes stay in the netlist and every RC tree is read
whole. ORFS's ``6_final.v`` leaves the diodes out and is not read. Each
corner reads its own Liberty files and SPEF, as listed below.

======  ========================================  ========================  ====================
Corner  Liberty (kit, SRAM)                       SPEF of both levels       Capacitance unit
======  ========================================  ========================  ====================
slow    ``slow_1p08V_125C``, ``slow_1p08V_125C``  ``slow_1p08V_125C.spef``  1.12 pF (maximum RC)
fast    ``fast_1p32V_m40C``, ``fast_1p32V_m55C``  ``fast_1p32V_m40C.spef``  0.88 pF (minimum RC)
======  ========================================  ========================  ====================

Sign-off scales only the capacitance for its RC corners. Resistance is
nominal in both files.

With both SPEF files read, the script lists every driver that
``report_parasitic_annotation`` reports as unannotated or partly
unannotated, and counts the loads on its net (cell input pins and the top's
output ports). A driver without load is listed by name and counted, and the
run goes on. A driver with any load stops the run with exit 2, and so does
any warning or error while a Liberty file, netlist, SPEF or the SDC is
read. A constant driver with a load is no longer let through. Before this
change the script stopped on the four unread byte-address inputs of
AXI4-Lite:

.. code-block:: text

   flat_timing: CANNOT RUN, 4 drivers without parasitics, first {axil_araddr[0]} {axil_araddr[1]} {axil_awaddr[0]} {axil_awaddr[1]}

Every session now reports the same 1,018 drivers without parasitics, none
of them loaded. Besides the four inputs they are the dummy loads of the
clock trees (``clkload*``), 110 in the top and 904 in the tiles:

.. code-block:: text

   unloaded drivers without parasitics: 1018 (4 input ports, 1014 cell outputs)
   input ports without load: axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1]

The figures of the six sessions are given below. Slack and spread are in
ns. A failing count is the number of endpoints with negative slack, and the
number in parentheses is those inside the tiles.

======  =======  =========  ==========  =============  ========  ========  =======  ======
Corner  Mode     Setup WNS  Setup TNS   Failing        Hold WNS  Hold TNS  Failing  Spread
======  =======  =========  ==========  =============  ========  ========  =======  ======
slow    func     -4.447     -998.001    1,464 (1)      -0.788    -20.115   130 (0)  1.182
slow    shift    -2.829     -17.687     8 (0)          -0.788    -20.117   130 (0)  1.182
slow    capture  -4.447     -1,666.164  2,853 (1,382)  -0.788    -20.115   130 (0)  1.182
fast    func     1.347      0.000       0 (0)          -0.552    -48.948   402 (0)  0.717
fast    shift    -1.273     -8.018      8 (0)          -0.552    -48.945   402 (0)  0.717
fast    capture  1.347      0.000       0 (0)          -0.552    -48.948   402 (0)  0.717
======  =======  =========  ==========  =============  ========  ========  =======  ======

The worst endpoint of each check is listed below with the start of its
path.

=====  ===================  ====================================================  ============================================
Check  Corner and mode      Endpoint                                              Start point
=====  ===================  ====================================================  ============================================
setup  slow func, capture   ``u_fbank1.u_macro/B_BIST_MEN``                       ``u_bist_access.bist_active$_DFF_P_/Q``
setup  slow and fast shift  ``scan_out[4]``                                       ``scan_lockup_4_end/Q``
setup  fast func, capture   ``u_fbank1.u_macro/B_BIST_MEN`` (met, 1.347)          ``bist_sel[0]``
hold   all six              ``u_core_sequencer.first_pending_q$_DFFE_PN0P_/SCD``  ``u_footprint_feeder.origin_q[0]$_DFF_P_/Q``
=====  ===================  ====================================================  ============================================

At the slow corner the worst setup paths are the top's own. They are the
BIST enable of the footprint bank ``u_fbank1``, with the slack that the
top's own sign-off timing gives, and the read crossbar's request queues:

.. code-block:: text

   u_fbank1.u_macro/B_BIST_MEN (RM_IHPSG13_2P_256x32_c2_bm_bist)    9.527   13.974   -4.447 (VIOLATED)
   u_fbank1.u_macro/A_BIST_MEN (RM_IHPSG13_2P_256x32_c2_bm_bist)   10.120   13.575   -3.455 (VIOLATED)
   u_read_crossbar.g_queue[4].u_fifo.addr_q[2][0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.099   13.454   -2.355 (VIOLATED)

The paths into the tiles are seen only in this flat run. An extra sta
session on the same inputs (slow corner, func and capture) listed every
failing setup path by its start point. In capture, 1,381 of the 1,382
tile endpoints are reset pins reached from ``rst_n`` through the test-mode
bypass of the reset synchronizers, held to the SDC's bound of one clock
period. The other one, also failing in func, is the scan data input of
``u_tile0/u_command_feed.west_q[2]`` from ``scan_in[3]`` (-0.270 ns):

.. code-block:: text

   u_tile1/u_broadcast_feed.east_out[44]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    7.178    8.268   -1.090 (VIOLATED)

Hold fails only in the top, in every mode at both corners, first at the
scan data input of ``first_pending_q`` (-0.788 ns at the slow corner,
-0.552 ns at the fast corner):

.. code-block:: text

   u_core_sequencer.first_pending_q$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    4.861    4.073   -0.788 (VIOLATED)
   u_core_sequencer.first_pending_q$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    2.217    1.665   -0.552 (VIOLATED)

The shift-mode setup miss does not depend on wire load. Every chain ends in
a lockup latch (``scan_lockup_4_end`` for chain 4), which opens on the
falling edge at 20 ns, and every ``scan_out`` port carries half the 40 ns
period as output delay, so the path has no time left:

.. code-block:: text

   scan_out[4] (output)                   24.584   27.413   -2.829 (VIOLATED)
   scan_out[3] (output)                   24.584   27.376   -2.792 (VIOLATED)
   scan_out[0] (output)                   24.584   27.016   -2.432 (VIOLATED)

The clock reaches 23,576 register clock pins, 20,280 of them in the tiles.
The spread is the same in every mode. At the slow corner the tiles'
registers see the clock from 4.603 to 5.073 ns and the top's from 4.142 to
5.324 ns, so the top's own tree sets the spread of 1.182 ns. The earliest
pin is ``u_footprint_feeder.g_word[2].data_q[34]$_DFF_P_/CLK`` and the
latest ``u_clock_control.drain_enable$_DFF_PN1_/CLK``. At the fast corner
the tiles span 1.896 to 2.164 ns and the top 1.685 to 2.403 ns (0.717 ns).

The table below compares the earlier estimate, which read the top's
clock-tree netlist without SPEF, with the final layouts.

=================  ========  ======
Figure (ns)        Estimate  Final
=================  ========  ======
Setup, slow func   0.090     -4.447
Setup, slow shift  -2.176    -2.829
Hold, slow         -1.955    -0.788
Hold, fast         -0.863    -0.552
Spread, slow       2.073     1.182
Spread, fast       0.923     0.717
=================  ========  ======

The estimate's worst hold endpoint, ``u_fbank2.u_macro/A_BM[0]``, meets
hold by 0.933 ns on the final layouts. Other bit-mask inputs still fail, by
up to -0.271 ns at ``u_fbank5.u_macro/A_BM[19]`` (slow func, read in a
further sta session on the same inputs).

4. Failing Inputs
=================

Each script was seen to fail on the inputs below. The edited databases were
made from a development build of the top, taken to its clock tree under
``build/layoutcheck/flow/`` with tile views written from the tile's
placement, and the edited LEF from those views. All are kept under
``build/layoutcheck/``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Script
     - Bad input
     - Output
   * - ``tile_utilization.py``
     - the tile's placed database ``3_place.odb`` (c19158aab0d3), before the
       clock tree and repair
     - ``tile_utilization: FAIL 52.17%``, exit 1
   * - ``tile_channels.py``
     - ``bad_channel.odb``, a copy with ``u_tile2`` and ``u_tile3`` moved
       2.4 um east
     - ``MISS channel u_tile1 to u_tile2 is 14.24 um``, exit 1
   * - ``tile_channels.py``
     - ``bad_tile_row.odb``, a copy with ``u_tile2`` moved one row (3.78 um)
       north
     - ``MISS u_tile2 is 3.78 um above the south edge``, exit 1
   * - ``tile_pin_pairs.py``
     - ``bad_bp_tile.lef``, a copy with ``vb_out_data[7]`` moved 0.48 um
       north
     - ``MISS bp_tile.lef vb_out_data[7] / vb_in_data[7]: offsets differ``,
       exit 1
   * - ``tile_pin_pairs.py``
     - ``bad_tile_row.odb``
     - 162 misses, every pair of the two channels beside ``u_tile2``, exit 1
   * - ``hold_buffer_area.py``
     - the top's ``4_cts.odb`` with ``--limit 5.0``
     - ``share 5.17% against under 5.0%: FAIL``, exit 1
   * - ``hold_buffer_area.py``
     - the development build's ``3_place.odb``
     - ``CANNOT RUN ... is not from stage 4 or later of the flow``, exit 2
   * - ``flat_timing.tcl``
     - the tile's ``6_final.v`` as written by ORFS, with both SPEF files
       (the top's from the development build)
     - ``CANNOT RUN, 24 drivers without parasitics``, exit 2 (the script
       before section 3's change). Sixteen of them are tile drivers
       (``u_tile0/_41376_/Y``), which are annotated when the netlist keeps
       its diodes
   * - ``flat_timing.tcl``
     - the top's SPEF replaced by the tile's (a SPEF of another design)
     - ``CANNOT RUN, 270924 messages from read_spef ...``, first
       ``instance u_setup.back_weight_zero$_DFF_P_:D not found``, exit 2
   * - ``flat_timing.tcl``
     - ``bad_flat_tile_net_removed.spef``, the tile's slow SPEF without the
       net ``_00003_`` (driven by ``_35348_/Y``, two loads)
     - ``CANNOT RUN, 4 loaded drivers without parasitics``, one in each
       tile (``u_tile0/_35348_/Y (2 loads)``), exit 2
   * - ``flat_timing.tcl``
     - ``bad_flat_top_tile3_renamed.v``, the top's netlist with ``u_tile3``
       renamed ``u_tile9``
     - ``CANNOT RUN, u_tile3 has no cells from ...``, exit 2
   * - ``flat_timing.tcl``
     - the top's whole sign-off folder, which held no SPEF yet
     - ``CANNOT RUN, no file .../parasitics/slow_1p08V_125C.spef``, exit 2
   * - ``flat_timing.tcl``
     - the final layouts of section 3
     - ``flat_timing slow func: FAIL setup -4.447 hold -0.788 spread 1.182``,
       exit 1

Run on the default paths before the top was routed, ``tile_channels.py``,
``tile_pin_pairs.py``, ``hold_buffer_area.py`` and ``flat_timing.tcl`` each
stopped with ``CANNOT RUN`` and exit 2.

5. Not Run and Open
===================

* The top's routed database did not exist when channel width, pin pairs
  and the top's hold share were checked, so they were read at its clock
  tree. All three must be run again on the top's ``6_final.odb``. Hold
  buffers added by the top's routing repair are not in the 5.17%.
* Flat timing is not met on the final layouts. Setup fails at the slow
  corner in func and capture (-4.447 ns at the BIST enable of ``u_fbank1``,
  and -1.090 ns on the tiles' reset pins in capture). Shift setup fails at
  both corners on the ``scan_out`` ports behind the lockup latches. Hold
  fails in the top at both corners in every mode (-0.788 ns and
  -0.552 ns), and the spread is 1.182 ns at the slow corner and 0.717 ns at
  the fast corner against 0.6 ns.
* The top's SPEF came from a run of the parasitics check alone, not from a
  whole sign-off run of the top. The run recorded here was not repeated on
  the SPEF of the top's whole run.
* The 1,018 unloaded drivers without parasitics are let through by name.
  A net that ends at a tile port unread inside the tile would be let
  through the same way, and none was found.
* Skew is measured on late arrivals only. The 21 latches and the clock
  gates are not in the spread.
* In the development build, whose tile views came from the tile's
  placement, the top's clock tree inserted 1,222 delay buffers and the
  spread was 28.9 ns. The flow's own top build, with views from the tile's
  later stages, does not show this, and the cause was not traced.

6. Clock Gates
==============

Every clock gate must be an instance of the clock-gate wrapper on
``sg13g2_slgcp_1`` with its test enable on ``scan_en`` (Hesdin-BP
Specification, section 9.3). A gate inferred by synthesis has its test input
tied low or has none, and it drops shift edges (Hesdin-BP Design Review,
finding R7). ``check_clock_gates.py`` holds each level to the rule in its
synthesized netlist ``1_2_yosys.v``, parsed in Python, and in its
``6_final.odb``, read through OpenROAD. ``make clock-gates`` runs it on the
four files, and ``make layout-checks`` includes it. A netlist passes when:

* No cell that the kit Liberty marks as a clock gate appears other than
  ``sg13g2_slgcp_1``. The kit's other one, ``sg13g2_lgcp_1``, has no test
  input.
* Every ``sg13g2_slgcp_1`` is named ``<path>.u_cell``, the cell inside the
  wrapper. A gate inferred by synthesis carries a generated name.
* CLK and GATE of every gate are on a net with a driver, and CLK is not
  tied.
* SCE leads back to the level's ``scan_en`` port through ``sg13g2_buf_*``
  and ``sg13g2_dlygate*`` cells only. In the top the ``scan_en`` pin of each
  ``u_tileN`` is traced the same way, because the tile's own gates are
  traced to that pin.
* The routed database holds the same gates, by instance name, as the
  synthesized netlist of its level.

The synthesized netlist must be flat. The kit Liberty gives the output pins
of the standard cells but not the pin directions of the SRAMs and the tile,
so such a pin counts as a load on any net that has a port or cell driver.

The check was run with ``make clock-gates`` on the files below, each named by
the first digits of its SHA-1. Every file passed.

==========  ==============================  =====  ==============  ======
Level       File read                       Gates  Buffers on SCE  Result
==========  ==============================  =====  ==============  ======
bp_tile     ``1_2_yosys.v`` (5ede02955b57)  77     none            pass
bp_tile     ``6_final.odb`` (c88a300224f1)  77     4 to 8          pass
hesdin_bp   ``1_2_yosys.v`` (66c2196a949f)  52     none            pass
hesdin_bp   ``6_final.odb`` (807648fb4016)  52     4 to 11         pass
==========  ==============================  =====  ==============  ======

.. code-block:: text

   check_clock_gates: PASS (bp_tile 77 in 1_2_yosys.v, 77 in 6_final.odb;
   hesdin_bp 52 in 1_2_yosys.v, 52 in 6_final.odb; 0 misses)

The tile's routed database is a later one than the database of section 2
(4e43e03e1b16). The tile's ``1_2_yosys.v`` is newer than its placed and
routed databases, so it may come from a later synthesis than the one that was
routed. Both hold the same 77 gates by name. The four ``scan_en`` pins of the
tiles are on the top's port in both of the top's files. The run took 12 s.
On the tile's placed database ``3_place.odb`` (c19158aab0d3) with its
synthesized netlist, the check passed in 3.5 s (SCE through 3 to 7 buffers).
It is not part of CI.

Each bad input below is an edited copy of a file above, kept in
``/var/cache/hesdin-bp/cgcheck/`` outside the checkout. Every one ended with
exit 1.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Output
   * - ``bad_tile_sce_moved.odb``, the tile's ``6_final.odb`` with SCE of
       ``u_fetch.g_slot[0].u_gate.u_cell`` moved to the gate's own GATE net
     - ``SCE is driven by sg13g2_nor2_1 _41210_``
   * - ``bad_top_sce_tied.v``, the top's ``1_2_yosys.v`` with SCE of
       ``u_cg_feeder.u_cell`` tied to ``1'h0``
     - ``u_cg_feeder.u_cell: SCE is tied to 1'h0``
   * - ``bad_tile_lgcp.v``, the tile's ``1_2_yosys.v`` with
       ``u_fetch.g_slot[0].u_gate.u_cell`` as ``sg13g2_lgcp_1`` without SCE,
       read with the tile's ``6_final.odb``
     - ``clock gate sg13g2_lgcp_1, only sg13g2_slgcp_1 is allowed`` and the
       gate missing from the synthesized netlist, 2 misses
   * - ``bad_top_inferred.v``, the top's ``1_2_yosys.v`` with
       ``u_cg_drain.u_cell`` renamed ``$auto$clockgate.cc:298:execute$41234``
       and its SCE tied to ``1'h0``, read with the top's ``6_final.odb``
     - ``is not an instance of the clock-gate wrapper``, ``SCE is tied to
       1'h0`` and both names missing from the other file, 4 misses
   * - ``bad_tile_gate_open.v``, the tile's ``1_2_yosys.v`` with GATE of
       ``u_fetch.g_slot[1].u_gate.u_cell`` left open
     - ``GATE is unconnected``
   * - ``bad_top_tile_scan_en.v``, the top's ``1_2_yosys.v`` with the
       ``scan_en`` pin of ``u_tile2`` on ``test_mode``
     - ``u_tile2: scan_en comes from port test_mode after 0 buffers``

With a missing database among its inputs the script printed ``CANNOT RUN``
and ended with exit 2.

A clock gate built from logic cells (an AND or OR gate on a clock net) is not
looked for, only the kit's clock-gate cells. The wrapper is recognized by its
instance name, and the number of wrapper instances in the RTL is not compared
with the netlists, so a wrapper that synthesis removed would not be seen.
