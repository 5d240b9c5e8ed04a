=====================
Own Simulation Checks
=====================

1. Checks
=========

Three checks of the project cover what the sign-off command does not
measure: unknown control outputs after reset, the scan chains in shift, and
the ratio of idle to full-load standard-cell power. Each is a Python script that exits
with 1 on a miss and on anything it cannot run or read (a missing tool or
file, an unparsed line, a crash or a time-out). Their builds go under
``build/simcheck/``, and each tool runs on at most two threads. The checks
are listed below.

==========================  ================================  ============  ===========================================
Check                       Script and bench                  Simulator     Fails on
==========================  ================================  ============  ===========================================
Four-state reset            ``scripts/check_reset_x.py``,     Icarus 13     an unknown control output in any cycle
                            ``tests/reset_x/``                              after a reset has taken effect
Scan shift                  ``scripts/check_scan_shift.py``,  Icarus 13     a mismatch, an unknown, a chain length
                            ``tests/scan_shift/``                           other than described, a scan flop on no
                                                                            chain
Idle to full-load power     ``scripts/check_idle_power.py``,  Verilator     idle standard-cell power above 15% of
                            ``tests/power/``                  5.046, STA    full load, a workload run that does not
                                                                            pass, a cell pin without activity
==========================  ================================  ============  ===========================================

The command lines are given in section 6.

2. Four-State Reset Check
=========================

2.1 Run
-------

The harness instantiates the RTL of ``hesdin_bp`` with the files of its
design description, the SRAM's behavioural model and the kit's cell models,
all read in place. ``clk`` runs at 7.5 ns and ``axil_clk`` toggles on every
rising ``clk`` edge. Every input is held at an idle value with every ready
low, so that a register without reset keeps its unknown value instead of
being flushed by a handshake. Scan inputs, ``scan_en`` and ``test_mode``
are held at 0.

From an unknown power-up state one reset pulse of the minimum length
(60 ns, Hesdin-BP Specification, section 8.3) is applied, either both
ports or ``axil_rst_n`` alone, at four phases against the clocks. Then
``rst_n`` alone, ``axil_rst_n`` alone and both are pulsed for 60 ns, 160
``clk`` cycles apart. The outputs are sampled at every falling ``clk``
edge. The checked outputs and the edge from which each group is checked
are listed below.

==========================================================  ========================================
Outputs                                                     Checked from
==========================================================  ========================================
``fp_tready``, ``dr_tvalid``, ``dr_tlast``, ``irq``,        fifth ``clk`` edge after the first pulse
``scan_out[7:0]``                                           starts
``axil_awready``, ``axil_wready``, ``axil_bvalid``,         second ``axil_clk`` edge after the first
``axil_arready``, ``axil_rvalid``                           pulse starts
==========================================================  ========================================

The run was made on the RTL of commit 5539713, and gave the same result on
the earlier RTL of commit b53face. Its result is listed below.

===========  ========  ==========  =============  ============  ============
First pulse  Phase ns  Cycles      Unknown        ``dr_tdata``  ``bist_dout``
                                   control        unknown       unknown
===========  ========  ==========  =============  ============  ============
both         0.5       667         0              667           667
both         4.3       667         0              667           667
both         8.2       670         0              670           670
both         12.6      670         0              670           670
axil         0.5       667         0              667           667
axil         4.3       667         0              667           667
axil         8.2       670         0              670           670
axil         12.6      670         0              670           670
===========  ========  ==========  =============  ============  ============

.. code-block:: text

   RESET X PASS: 8 runs, 5348 cycles, no unknown control output

The data outputs are counted and not judged. ``bist_dout`` is the BIST
read-back register, which no reset clears (Hesdin-BP Specification, section
8.2), and ``dr_tdata`` is unknown while ``dr_tvalid`` is 0. ``axil_rdata``,
``axil_bresp`` and ``axil_rresp`` were known in every sampled cycle.

2.2 Simulator Workaround
------------------------

Icarus 13 refuses ``rtl/tile/tile_view_queue.sv``, where a genvar is
compared without a cast inside a port connection
(``broadcast_index == word``). A probe showed that Icarus also gives wrong
values for that form when the connections are listed in another order. The
script therefore simulates a copy of that file in ``build/simcheck/`` with
``broadcast_index == 3'(word)``, which has the same meaning, and prints the
substitution. No other RTL file is changed.

2.3 Bad Input
-------------

The check was run with a copy of ``rtl/top/axil_registers.sv`` in which the
line that clears ``bvalid_q`` in reset was removed, passed with
``--replace``. It failed in every run, as shown below.

.. code-block:: text

     both  0.5 ns  UNKNOWN 52.50 ns axil_bvalid x
     both  0.5 ns  SIGNAL axil_awready 638
     both  0.5 ns  SIGNAL axil_wready 638
     both  0.5 ns  SIGNAL axil_bvalid 668
   RESET X FAIL: 15600 unknown control output samples in 5348 cycles

With Icarus 12 first on the path, and with no ``iverilog`` on the path,
the script stopped with ``RESET X FAIL`` before simulating.

2.4 Not Covered
---------------

The check sees idle inputs only, so a register that is reached only by
traffic is not exercised. ``test_mode`` at 1 and the netlists are not
simulated in four states. The pulses start at four phases, not at every
phase, and the behavioural SRAM model starts with unknown contents, as
the kit writes it.

3. Scan Shift Simulation
========================

3.1 Method
----------

The bench sets ``scan_en`` and ``test_mode`` to 1, holds ``rst_n`` (and at
the top ``axil_rst_n``) low for 8 cycles of the 40 ns shift clock and
releases it, which in ``test_mode`` reaches every clear straight from the
port. At the top both clocks shift with aligned edges. Every chain then
shifts a pseudo-random pattern of twice the longest chain plus 64 cycles.
``scan_in`` changes 10 ns after a rising edge and ``scan_out`` is sampled
2 ns before the next one. Each chain's output must equal its input delayed
by the chain length, from that cycle on, with no unknown bit. The script
also searches the delay at which the output matches, and reports it as the
measured length.

The described lengths come from ``scan_chains.txt`` of each level. At the
top, chains 4 to 7 are the top's own and chains 0 to 3 run through the four
``bp_tile`` instances, so each is four times the tile's chain. Before the
simulation every scan flop of each netlist must be on exactly one described
chain, and the top must hold four tiles. A database (``.odb``) given in
place of a netlist is written out with OpenROAD first.

Flop and latch outputs get 1 ns of delay in the simulated copy, through a
wrapper per cell type around the kit's model. A trial without the wrappers
also passed on the tile's final netlist, so the delay is kept only to avoid
an order dependence between zero-delay clock edges. The placed netlists
give about 590 buffers and tie cells of the tile and 392 of the top the
names of nets, which both simulators refuse, so those instances are renamed
in the simulated copy. The tile's final netlist read last has none.

3.2 Results
-----------

The runs are listed below. The flow rewrote both levels' results during
this work, and each run names the netlist it read. The runs of record are
those on the final netlists of both levels, written by the flow for the
RTL of commit 5539713.

================================================  =======  =============================================  ======  =======
Netlist                                           Cycles   Chain lengths, described and measured          Result  Time
================================================  =======  =============================================  ======  =======
``bp_tile`` placed (``3_place.odb``)              2,600    1,268, 1,268, 1,268, 1,266                     pass    80 s
``bp_tile`` after the clock tree (``4_cts.odb``)  2,600    1,268, 1,268, 1,268, 1,266                     pass    not
                                                                                                                  timed
``hesdin_bp`` placed with ``bp_tile`` final       10,208   5,072, 5,072, 5,072, 5,064 through the tiles,  pass    48 min
                                                           863, 861, 861, 860 in the top
``bp_tile`` final (``6_final.v``)                 2,600    1,268, 1,268, 1,268, 1,266                     pass    110 s
``hesdin_bp`` final with ``bp_tile`` final        10,208   5,072, 5,072, 5,072, 5,064 through the tiles,  pass    40 min
                                                           863, 861, 861, 860 in the top
================================================  =======  =============================================  ======  =======

.. code-block:: text

   hesdin_bp: 3445 scan flops, all on the described chains
   bp_tile: 5070 scan flops, all on the described chains
   SCAN SHIFT PASS: 8 chains of hesdin_bp, 0:5072, 1:5072, 2:5072, 3:5064,
   4:863, 5:861, 6:861, 7:860

3.3 Bad Input
-------------

A copy of the tile's netlist was made with the ``SCD`` connection of the
600th flop of chain 2 left open. The check failed on it, once on the
placed netlist and once on the final one, as shown below.

.. code-block:: text

   chain  described  measured  compared  mismatch  unknown
       2       1268      none      1332         0     1332
     chain 2: 0 mismatches and 1332 unknowns from cycle 1268
     chain 2: measured length none, described 1268
   SCAN SHIFT FAIL: 2 chain problems

3.4 Not Covered
---------------

Capture mode is not simulated, and the chains shift with zero cell delays,
so hold at the shift clock rests on static timing. The pattern comes from
one seed.

4. Idle to Full-Load Power
==========================

4.1 Method
----------

``tests/power/power_top.sv`` instantiates the top-level testbench unchanged
and dumps a SAIF file of the design for one window. The script builds the
bench with the netlists of both levels in Verilator and runs
``+test=workload`` three times: once to take the window times that the
bench prints (``load_start_ns`` to ``load_end_ns`` and ``idle_start_ns`` to
``idle_end_ns``) and to require ``BENCH PASS`` on the netlists, then once
for each window. OpenSTA then reads the typical-corner Liberty of the cells
and the SRAM, the netlist of the top and of the tile as a module (so that
the tile's cells are counted), links ``hesdin_bp``, defines ``clk`` at
7.5 ns and ``axil_clk`` at 15 ns, reads the parasitics where they exist and
the window's activity, and reports power. Standard-cell power is the sum of
the sequential, combinational and clock groups. The macro group, which holds
the SRAMs' own power and the switching of the nets that they drive, is
reported apart.

Three steps adapt the tools to each other, and the script prints each:

* Verilator ignores specify blocks, so the kit's flops, latches and clock
  gates, which read their inputs through the delayed nets of
  ``$setuphold``, never clock. The script writes variants of the cell types
  in use into the build folder that read the ports instead and update the
  flop or latch output nonblocking, and the simulated netlist uses them.
  The workload passes on the netlists with them.
* OpenSTA annotates SAIF records of cell pins only, while Verilator writes
  the nets of each module. The script writes a pin-level SAIF from the
  netlists' connections, and fails if a connected cell pin has no
  activity.
* Verilator counts toggles and high time from the start of the dump but
  writes the whole run as its duration, so the window's length is written
  in.

4.2 Results
-----------

The figure of record comes from the final netlists of both levels
(``6_final.v``) with their extracted parasitics (``6_final.spef``), as
written by the flow during this work, with the testbench of commit
5539713. The workload passed on the netlists with the update rate of 3.132
that the RTL gives. Two earlier runs
on a synthesized and on a placed top netlist, without the top's parasitics,
are listed for comparison. They miss the top's clock tree and wires, which
carry most of the idle power. All figures are at the typical corner, in mW.

=================================================  ======  ========  =========  ======  =====  ======
Netlists                                           Window  Standard  Of which   Macros  Ratio  Result
                                                           cells     clock
=================================================  ======  ========  =========  ======  =====  ======
Both levels final, with parasitics                 load    185.345   85.419     47.586
                                                   idle    7.108     6.038      0.003   3.84%  pass
``hesdin_bp`` placed, ``bp_tile`` final with its   load    155.459   64.780     47.586
parasitics                                         idle    1.104     0.039      0.003   0.71%  pass
``hesdin_bp`` synthesized, ``bp_tile`` final with  load    156.694   64.789     47.586
its parasitics                                     idle    1.356     0.039      0.003   0.87%  pass
=================================================  ======  ========  =========  ======  =====  ======

.. code-block:: text

   window  length ns  cells mW  macros mW  total mW   seq mW  comb mW  clock mW  SAIF pins  unannotated
   load      78457.6   185.345     47.586   232.916   73.669   26.257    85.419     491361         5478
   idle      30000.0     7.108      0.003     7.109    1.029    0.040     6.038     491361         5478
   idle to full-load standard-cell power: 3.84% (limit 15%)
   IDLE POWER PASS: 3.84%

In the final run 491,361 cell pins were annotated with the window's
activity, every connected cell pin of both levels. Of the pins without
activity, 4,464 in the placed run were SRAM pins, which the script does not
map, and the rest cell outputs that drive no net. In the idle window the
clock group gives 6.04 mW of the 7.11 mW and the sequential group 1.03 mW.
With the tiles' root gates closed, the clock group is the top's tree up to
those gates.

4.3 Bad Input
-------------

A copy of the placed top netlist was made in which the test enable of the
four tile clock gates (``u_cg_tile0`` to ``u_cg_tile3``) is tied to 1, so
the tiles are clocked in idle. The workload still passed, and the check
failed, as shown below.

.. code-block:: text

   window  length ns  cells mW  macros mW  total mW   seq mW  comb mW  clock mW
   load      78457.6   159.688     47.586   207.263   71.818   20.348    67.521
   idle      30000.0    95.678      0.003    95.671   39.936    0.035    55.707
   IDLE POWER FAIL: idle standard-cell power is 59.92% of full load

With no ``verilator`` on the path the script stopped with
``IDLE POWER FAIL`` before building.

4.4 Not Covered
---------------

The SPEF files name antenna diodes that the final netlists leave out (9,181
warnings of OpenSTA, all about the diodes), so the diodes' pin capacitance
is not counted. Only the typical corner was run.
The SRAM's Liberty and behavioural model are the kit's, so the macro figures
are estimates, and they are not part of the ratio.

5. Open Items
=============

The items below remain open.

* The placed netlists name some instances after nets. Icarus and Verilator
  refuse such a netlist, and the checks rename them only in their copies.
  The final netlists of both levels have none.
* Full-load standard-cell power (185 mW in section 4.2) is far above the
  first estimate of 35 mW in Hesdin-BP Specification, section 9.3, and idle
  (7.1 mW) above its 1.5 mW. The ratio meets the target.

6. Command Lines
================

The checks run from the project's root with the commands below, on the
final results of each level.

.. code-block:: make

   reset-x:
   	$(PYTHON) scripts/check_reset_x.py --out build/simcheck/reset_x

   scan-tile:
   	$(PYTHON) scripts/check_scan_shift.py --level bp_tile \
   	    --netlist $(TILE_RESULTS)/6_final.v --chains $(TILE_RESULTS)/scan_chains.txt \
   	    --out build/simcheck/scan_bp_tile

   scan-top:
   	$(PYTHON) scripts/check_scan_shift.py --level hesdin_bp \
   	    --netlist $(TOP_RESULTS)/6_final.v --chains $(TOP_RESULTS)/scan_chains.txt \
   	    --tile-netlist $(TILE_RESULTS)/6_final.v --tile-chains $(TILE_RESULTS)/scan_chains.txt \
   	    --out build/simcheck/scan_hesdin_bp

   idle-power:
   	$(PYTHON) scripts/check_idle_power.py \
   	    --netlist $(TOP_RESULTS)/6_final.v --spef $(TOP_RESULTS)/6_final.spef \
   	    --tile-netlist $(TILE_RESULTS)/6_final.v --tile-spef $(TILE_RESULTS)/6_final.spef \
   	    --out build/simcheck/power
