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
``flat_timing.tcl``         sta                  no negative slack, skew 0.6 ns   both netlists and SPEF
``timing_netlist.tcl``      openroad             (writes the netlists for sta)    each ``6_final.odb``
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
* Flat timing reads the top's netlist and the tile's netlist (module
  ``bp_tile``) for its four instances, the top's SPEF and the tile's SPEF
  with ``-path u_tileN``, the kit Liberty of one corner with the SRAM
  Liberty, and ``constraints/hesdin_bp.sdc`` with ``::clock_tree_built`` set.
  One sta session runs one corner in one mode (``SIGNOFF_MODE``). The skew is
  the spread of the late arrival of the rising edge of ``clk`` over the
  clock pins of every flip-flop and SRAM, top and tiles together. Latches
  and clock gates are left out.

2. Results
==========

The tile was read at its routed database. The top had not been routed when
this record was written, so the top's checks read its clock-tree database
(``4_cts.odb``, copied to ``build/layoutcheck/top_cts/``). Each database is
named below by the first digits of its SHA-1.

===================  ====================================  =====================================  ======
Check                Database read                         Figure                                 Result
===================  ====================================  =====================================  ======
Tile utilization     tile ``6_final.odb`` (4e43e03e1b16)   59.45% (607,212.5 of 1,021,405.6 um2)  pass
Channel width        top ``4_cts.odb`` (c4b6293b4e8e)      11.84 um, all three channels           pass
Pin pairs, tile LEF  ``views/bp_tile.lef`` (106465ebcdac)  81 pairs, all equal                    pass
Pin pairs, top nets  top ``4_cts.odb`` (c4b6293b4e8e)      243 nets, all equal                    pass
Hold buffers, tile   tile ``6_final.odb`` (4e43e03e1b16)   136 buffers, 2,220.8 um2, 0.37%        pass
Hold buffers, top    top ``4_cts.odb`` (c4b6293b4e8e)      1,387 buffers, 22,649.2 um2, 5.17%     pass
Flat timing          see below (estimate)                  negative hold, spread 2.07 ns          fail
===================  ====================================  =====================================  ======

The routed tile holds 30,571 counted cells, 54 of them antenna diodes, and
118,467 fill and decap cells that are left out. The flow's own report of the
same database reads ``Design area 607213 um^2 59% utilization``. Every hold
buffer at both levels is ``sg13g2_dlygate4sd3_1``.

The flat timing below is an estimate. The tile side is final (netlist
written from ``6_final.odb`` and ``6_final.spef``), but the top is its
clock-tree netlist without SPEF, so the top's wires carry no load. Slack
and spread are in ns.

========  =========  ==========  ============  ==========  ===========  ======
Corner    Mode       Setup WNS   Setup TNS     Hold WNS    Hold TNS     Spread
========  =========  ==========  ============  ==========  ===========  ======
slow      func       0.090       0.000         -1.955      -1,510.721   2.073
slow      shift      -2.176      -9.497        -1.955      -1,509.583   2.073
slow      capture    0.090       0.000         -1.955      -1,510.721   2.073
fast      func       2.184       0.000         -0.863      -641.692     0.923
fast      shift      -1.027      -4.851        -0.863      -641.097     0.923
fast      capture    2.184       0.000         -0.863      -641.692     0.923
========  =========  ==========  ============  ==========  ===========  ======

At the slow corner the tiles' flip-flops see the clock from 2.442 to
3.827 ns and the top's from 2.157 to 4.230 ns, so the top's own tree sets
the spread. The worst hold is at the footprint banks' bit-mask inputs, from
a feeder register clocked 1.57 ns before the bank. In the flow's own
clock-tree runs of the top, hold repair ended at -0.071 ns and -0.078 ns on
its placement estimate of the wires, so this figure must be read again with
the top's SPEF:

.. code-block:: text

   u_fbank2.u_macro/A_BM[0] (RM_IHPSG13_2P_256x32_c2_bm_bist)    4.796    2.841   -1.955 (VIOLATED)

The shift-mode setup miss does not depend on wire load. Every chain ends in
a lockup latch (``scan_lockup_4_end`` for chain 4), which opens on the
falling edge at 20 ns, and every ``scan_out`` port carries half the 40 ns
period as output delay, so the path has no time left. The five worst are
``scan_out[4]`` to ``scan_out[7]`` and ``scan_out[0]``:

.. code-block:: text

   scan_out[4] (output)                   23.101   25.277   -2.176 (VIOLATED)
   scan_out[5] (output)                   23.101   24.463   -1.362 (VIOLATED)
   scan_out[6] (output)                   23.101   24.360   -1.259 (VIOLATED)
   scan_out[7] (output)                   23.101   24.360   -1.259 (VIOLATED)
   scan_out[0] (output)                   23.101   24.080   -0.979 (VIOLATED)

3. Netlists for Flat Timing
===========================

ORFS writes ``6_final.v`` without its physical-only cells, the antenna
diodes among them, while ``6_final.spef`` keeps the diodes' pins as nodes.
``read_spef`` then cuts each RC tree at its diode, and the loads beyond it
are unannotated. ``timing_netlist.tcl`` therefore writes each level's
netlist again from ``6_final.odb`` without only the fill and decap cells,
and ``flat_timing.tcl`` reads these by default.

With both SPEF files read, the script lists every driver that
``report_parasitic_annotation`` reports as unannotated or partly
unannotated. A driver is accepted only where it times nothing: a constant
in the mode (tie cells, scan enable) or an output with no load (the clock
tree's dummy loads). Any other such driver stops the run. ORFS's SPEF is
extracted with the platform's single set of RC rules, so both corners read
the same SPEF. The SRAM's fast Liberty is characterized at -55 C and the
kit's at -40 C.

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
     - ``CANNOT RUN, 24 drivers without parasitics``, exit 2. Sixteen of
       them are tile drivers (``u_tile0/_41376_/Y``), which are annotated
       when the netlist keeps its diodes
   * - ``flat_timing.tcl``
     - the estimate of section 2
     - ``flat_timing slow func: FAIL setup 0.090 hold -1.955 spread 2.073``,
       exit 1

Run on the default paths before the top was routed, ``tile_channels.py``,
``tile_pin_pairs.py``, ``hold_buffer_area.py`` and ``flat_timing.tcl`` each
stopped with ``CANNOT RUN`` and exit 2.

5. Not Run and Open
===================

* The top's routed database, netlist and SPEF did not exist, so channel
  width, pin pairs and the top's hold share were read at its clock tree, and
  flat timing ran without the top's parasitics. All four must be run again
  on the top's ``6_final`` files. Hold buffers added by the top's routing
  repair are not in the 5.17%.
* Flat timing is not met in this estimate: hold fails at both corners in
  every mode, the spread is 2.07 ns at the slow corner and 0.92 ns at the
  fast corner against 0.6 ns, and shift setup fails on the ``scan_out``
  ports behind the chains' lockup latches.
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
