=======================
Hesdin-BP Design Review
=======================

1. Findings
===========

Before design work, the plan was reviewed apart from its writing, with the
requirements and the plan as the only inputs. Concrete cases were worked
through it, its budgets were recomputed, and only faults shown by a failing
case were reported. Rows R1 to R9 carry the finding numbers of the review of
the first plan, and rows S1 to S4 come from a second review of the corrected
plan. The plan was corrected for every row.

The findings are listed below with the fix in the design, the test or run
that covers each fix and its latest result. A cover is marked full only
where the named test, as read from its source, checks the whole fix. A
partial cover says what it leaves out, and section 3 gives what would close
it. A cover written as ``+test=NAME`` is a run of the top-level testbench,
and the other names are found through section 2.

.. list-table::
   :header-rows: 1
   :widths: 4 20 6 22 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result and record
   * - R1
     - With four read credits per port, a credit is reused only in the cycle
       after its data reaches E4, so a port carries four reads in five
       cycles.
     - serious
     - Five credits per port and five-entry request FIFOs, with the
       four-stage read path unchanged (Hesdin-BP Specification, section 5).
     - Full. The assertion ``read_return_within_four_cycles`` checks in
       every bench run that an uncontended read is registered at E4 four
       cycles after E0, and ``read_request_fifo_no_overflow`` that no FIFO
       takes a sixth request. The tile bench runs the views of rate.hex at
       contention 0 with ``+full_rate=1``, where every voxel needs a new
       word on each port, and requires a read on each port in every cycle
       with five in flight from the fifth read on.
     - No assertion failed in the 11 bench runs, and the read-bound
       assertion fails on a crossbar with an added cycle
       (tests/unit/top/Makefile, target ``mutant``). Both ``+full_rate``
       runs pass, 1,024 reads per port back to back, and fail with four
       credits (Bench, Mutants and Coverage, section 6).
   * - R2
     - With the feeder's gate closed and ``fp_tready`` high, beat 0
       completes before the feeder's first clock edge, so the first view
       after every idle period is discarded.
     - serious
     - ``fp_tready`` comes from an ungated register, is 0 while the feeder
       gate is closed and rises one cycle after it opens (Hesdin-BP
       Interface, section 3.3).
     - Full. ``+test=wake`` offers the first beat 200 cycles after START,
       before START, in the first cycle after the START handshake, in the
       first cycle after a core reset, and after gaps of 500, 400 and 300
       cycles in mid-view, at a view boundary and after the matrix.
       ``+test=resets`` offers it in the first cycle after each reset.
     - pass (Bench, Mutants and Coverage, section 4).
   * - R3
     - The last column of one view and the first of the next can address the
       same window word, so a reuse tag without the half hits the previous
       view's samples.
     - serious
     - The half is part of every reuse tag and in-flight match, and the
       reuse buffer is flushed at every view change (Hesdin-BP
       Specification, section 4).
     - Full. ``+test=boundary`` runs the case boundary_flat, whose row
       step is 0.004 rows per voxel. Each of its three views is the
       previous one moved by (3, 3) with other samples, so every voxel of
       column (0, 0) of each tile reads the two words that every voxel of
       column (3, 3) read in the view before, while they are still in the
       reuse buffer.
     - pass, and fails with the half removed from the tags and the flush
       removed (Bench, Mutants and Coverage, section 6).
   * - R4
     - The throughput budget allowed 409 cycles per view and left the first
       view's load and the drain outside the measured window.
     - minor
     - The window runs from the first accepted footprint beat to the last
       drain beat, which leaves 385 cycles per view, 66.5% of peak
       (Hesdin-BP Specification, section 7).
     - Full. ``+test=workload`` measures that window over 32 views, prints
       ``FIGURE update_rate`` and fails below 2.5. The sign-off check
       ``goals`` holds ``bench_update_rate`` to at least 2.5.
     - 3.132 updates per cycle in 10,462 cycles, pass (Bench, Mutants and
       Coverage, section 4, and runs/signoff.csv). The check ``goals`` has
       no recorded top-level run yet.
   * - R5
     - Both voxels of a drain beat lie in one accumulator bank, so a drain
       through port B alone takes 1,024 cycles per block.
     - minor
     - The drain reads through both ports, one beat per cycle and 512
       cycles per block (Hesdin-BP Specification, section 6).
     - Full. ``+test=workload`` prints ``FIGURE drain_cycles`` with
       ``dr_tready`` held at 1 and fails when the drain takes more than 512
       cycles. ``+test=backpressure`` checks the drain's data under
       back-pressure.
     - 512 cycles, pass, and fails at 1,023 cycles with one drain read
       every second cycle (Bench, Mutants and Coverage, section 6).
   * - R6
     - After power-on the SRAM root gate is closed, so BIST writes never
       reach the macros. A BIST access during a view corrupts a feeder write
       and returns BIST data to a tile.
     - serious
     - The registered ``bist_en`` forces the SRAM and read-back gates open
       independently of the reset, holds both streams off and blocks
       functional access. BIST_MEN is forced to 0 around each change, and
       ``bist_en`` may change only while idle (Hesdin-BP Interface,
       section 11).
     - Full, with the pin checks outside sign-off. ``+test=bist`` writes
       and reads all twelve SRAMs through both ports right after reset and
       again with ``rst_n`` held low. It holds a read with ``bist_men`` at
       1 across two rises and two falls of ``bist_en``, and writes and
       reads every SRAM while a view is processed and the accumulators
       while the drain runs. tb/bist_hold_checker.sv holds ``fp_tready``
       and ``dr_tvalid`` at 0 while ``bist_en`` is set. The ports cannot
       show the other two rules, and the sign-off bench may not reach
       inside the design, so tests/unit/top/sram_pin_checker.sv is bound
       into every SRAM macro of the same BIST run (``make -C
       tests/unit/top bist_pins``). It requires A_MEN and B_MEN at 0 while
       BIST_EN is 1 and BIST_MEN at 0 in the cycle before and after each
       change of BIST_EN, and each macro must see all twelve changes.
     - pass, and fails on each of six broken copies of the guard, the
       functional request gating and the SRAM gate (Bench, Mutants and
       Coverage, section 6).
   * - R7
     - An inferred clock gate has its test input tied low or has none, so in
       shift its enable toggles with the shifted data and the chains lose
       bits.
     - serious
     - Synthesis infers no gates. Every gate is an RTL instance of the
       clock-gate wrapper on ``sg13g2_slgcp_1`` with its test enable on
       ``scan_en`` (Hesdin-BP Specification, section 9.3).
     - Full. The scan shift simulation (scripts/check_scan_shift.py,
       ``make scan-tile`` and ``make scan-top``) shifts a pattern through
       the four tile chains and the eight top chains of the final
       netlists. The clock-gate check (scripts/check_clock_gates.py,
       ``make clock-gates``) traces the test enable of every clock-gate
       cell in the synthesized and final netlists of both levels to the
       ``scan_en`` port and fails on any other gate cell.
     - Scan shift pass on the final netlists of both levels (Own
       Simulation Checks, section 3.2). Clock gates pass, 77 in the tile
       and 52 in the top (Own Layout and Timing Checks, section 6).
   * - R8
     - A view count of 0, a discarded first view or a block whose views are
       all discarded drains the previous block's totals or shifts the view
       count.
     - minor
     - START with a count of 0 returns SLVERR, discarded views count toward
       the block, the first accepted view carries the first-view flag and a
       block with no accepted view drains zeros (Hesdin-BP Interface,
       sections 3.2 and 9.4).
     - Full. ``+test=registers`` checks that START with VIEWS 0 returns
       SLVERR and takes no beat. ``+test=framing`` runs the case
       discard_first and then all_discarded, which must drain zeros after a
       block with nonzero totals. Stale totals in the first block show
       only when the banks start nonzero, as in the gate-level runs, which
       fill the memories first.
     - pass on RTL (Bench, Mutants and Coverage, section 4) and on the top's
       netlists (Hesdin-BP Run Record: First Full Pass, section 6).
   * - R9
     - 0.37 mm2 of cells at 58% needs 0.638 mm2 of core, but an 845 x 745 um
       tile holds 0.629 mm2, and the tile cannot widen without losing the
       27 um margin at the die edge.
     - serious
     - The outline was recomputed from the first synthesis, which gave
       541,400 um2 of placed tile cells. The outline fixed at RTL freeze has
       a 1,060 x 975 um tile (core 1,055.5 x 970.2 um), and the die is
       4,356 x 1,860 um since the first full pass (Hesdin-BP
       Specification, section 11).
     - Full. scripts/tile_utilization.py (``make tile-utilization``)
       measures the routed tile against 58% within 2 points.
       scripts/check_floorplan.py (``make check-floorplan``, in CI) checks
       the placed tile.
     - 59.45% on the routed tile, pass (Own Layout and Timing Checks,
       section 2). The outlines are recorded in Placement with the
       Recomputed Outline, section 2, and First Full Pass, section 2.
   * - S1
     - A reset asserted asynchronously in one domain changes registers that
       drive the other domain between that domain's clock edges, where
       static timing of the related clocks does not cover them.
     - serious
     - Both synchronizer stages sample the port without an asynchronous
       clear, so assertion and release take effect on the domain's own
       edges. The registers that drive a port or the other domain take the
       reset through D, so no asynchronous clear reaches them (Hesdin-BP
       Specification, section 8.2).
     - Full. ``+test=resets`` applies each reset in each of the four
       ``clk`` cycles of a START crossing between the clocks and runs a
       block after it. The sign-off check ``crossings`` holds each reset
       to the synchronizer scheme in func, with the test bypass listed
       for shift and capture. Flat timing (``make flat-timing``) follows
       the clear-to-output arcs and holds every path through an
       asynchronous clear that ends at a port or at a register of the
       other clock, in each mode at the slow and fast corners.
     - Bench pass (Bench, Mutants and Coverage, section 4). ``crossings``
       passes, 6 of 6, in the top's whole sign-off run of the current RTL
       on its third layout, with the register file's clear taken from the
       AXI4-Lite synchronizer's output (Reset Clear Through D, sections 13,
       15 and 17). Clear-arc paths to a port or the other domain: none in
       any mode at either corner on that layout's final databases (section
       17); on the RTL before f6aafa3 the check failed (section 4). On
       build D of the same RTL: ``crossings`` 6 of 6 and no clear-arc
       path in any mode at either corner (Clean Build D, sections 11 and
       12).
   * - S2
     - The weight (1/W)^2 rounds to zero in Q8.16 at the workload's depth of
       about 2,400 voxels, so every contribution is zero.
     - serious
     - The weight is (2^k/W)^2 with k = WSHIFT and fixed binary points, and a
       depth below 128 gives zero and sets DEPTH (Hesdin-BP Specification,
       section 3).
     - Full. ``+test=workload`` at WSHIFT 11 compares every total with the
       model. ``+test=edges`` runs the case depth, with W from about 120 to
       148 and from -200 to 850, and expects DEPTH. ``+test=saturate`` runs
       at WSHIFT 31, where the weight saturates.
     - pass (Bench, Mutants and Coverage, section 4).
   * - S3
     - A reset of the AXI4-Lite domain alone clears the registers while the
       core runs on, and a pulse shorter than the synchronizers' sampling can
       be lost in one domain.
     - serious
     - Either reset aborts the block, the minimum length is 4 ``axil_clk``
       cycles, and IRQ_STATUS.RESET reports a core reset (Hesdin-BP
       Specification, section 8.3).
     - Full. ``+test=resets`` applies each reset alone in mid-block with
       accesses in the first cycle after, each alone and both at the
       minimum length across a START crossing and at five random points of a
       block, and a reset in ``test_mode``. The four-state reset check
       (scripts/check_reset_x.py, ``make reset-x``) starts from an unknown
       state.
     - Bench pass (Bench, Mutants and Coverage, section 4), top netlists
       pass (First Full Pass, section 6), four-state check pass (Own
       Simulation Checks, section 2.1).
   * - S4
     - A write to the origin or WSHIFT during a block changes the geometry
       between views, and a second START restarts the sequencer mid-block.
     - serious
     - START copies the parameters into the core, and START while busy
       returns SLVERR with no effect (Hesdin-BP Interface, section 9.4).
     - Full. ``+test=registers`` writes new ORIGIN_XY, ORIGIN_Z, VIEWS and
       WSHIFT and three STARTs while a block runs and drains, and the drain
       must still equal the model. ``+test=two_blocks`` programs the second
       block while the first runs.
     - pass (Bench, Mutants and Coverage, section 4).

2. Tests and Records
====================

The covers named in section 1 are found as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Cover
     - Source
     - Run by
   * - ``+test=NAME``
     - task ``test_NAME`` in tb/hesdin_bp_tb.sv, with the cases of
       tests/cases/
     - sign-off check ``bench`` on RTL (``make function``, CI) and
       ``gatesim`` on the netlists
   * - Clock-gate pin checks
     - tests/bench_bind/gate_pin_checker.sv, bound into every
       ``sg13g2_slgcp_1`` by tests/bench_bind/hesdin_bp_binds.sv
     - the RTL-only bench (``[[extra_bench]]``, ``+test=boundary`` and
       ``+test=resets``) in the sign-off checks ``mutants`` and
       ``coverage``, never in ``gatesim``
   * - ``read_return_within_four_cycles``
     - assertion in rtl/top/read_crossbar.sv
     - every bench run
   * - ``read_request_fifo_no_overflow``
     - assertion in rtl/top/read_request_fifo.sv
     - every bench run
   * - BIST stream hold
     - tb/bist_hold_checker.sv
     - every bench run
   * - SRAM pin checker
     - tests/unit/top/sram_pin_checker.sv, bound into every SRAM macro of
       ``+test=bist``
     - ``make -C tests/unit/top bist_pins``, with ``mutant_bist_guard``
       and ``mutant_bist_request`` showing it fail
   * - Tile bench, ``+full_rate``
     - tests/unit/tile/tb_bp_tile.sv, views from tests/unit/tile/tile_cases.py
     - ``make -f tests/unit/tile/tile.mk tile_test``
   * - ``bench_update_rate``
     - goal in signoff/hesdin_bp.limits.toml
     - sign-off check ``goals``
   * - Scan shift simulation
     - scripts/check_scan_shift.py, tests/scan_shift/scan_shift_tb.sv
     - ``make scan-tile``, ``make scan-top``
   * - Four-state reset check
     - scripts/check_reset_x.py, tests/reset_x/reset_x_tb.sv
     - ``make reset-x``
   * - Tile utilization
     - scripts/tile_utilization.py
     - ``make tile-utilization``
   * - Floorplan check
     - scripts/check_floorplan.py
     - ``make check-floorplan``
   * - Reset crossings
     - ``[[crossing]]`` tables in signoff/hesdin_bp.toml
     - sign-off check ``crossings``

A bench run passes only when it ends with BENCH PASS. That needs every drain
beat equal to the reference model, the expected footprint beat count,
IRQ_STATUS, VIEW_COUNTS and STATUS at the end of each block, and no checker
or assertion failure. The gate-level runs of the check ``gatesim`` start the
netlists and memories from random values and from all ones.

The clock-gate pin checks read the enables of each tile's tag, data, return
and view word gates, which keep their instance names in the flattened
netlist that the mutant runs simulate. Each read port must replace the first
entry from its pointer that no queued voxel still awaits, take its words in
fetch order and hold at most five reads in flight and eight fetched words.
No view word gate may open while the core logic is in reset. The
replacement order is the tile's own choice, because Hesdin-BP
Specification, section 4, does not give one. The main bench may not reach
inside the design, so the checks are bound only in the RTL-only bench,
which sign-off runs for mutants and coverage and never on the netlists.

The results are taken from the run records listed below.

=========================================  ================================
Record                                     File
=========================================  ================================
Bench in the CI Trial                      runs/bench_ci_trial.rst
Bench, Mutants and Coverage                runs/bench_mutants_coverage.rst
Hesdin-BP Run Record: First Full Pass      runs/first_full_pass.rst
Own Layout and Timing Checks               runs/own_layout_checks.rst
Own Simulation Checks                      runs/own_simulation_checks.rst
Placement with the Recomputed Outline      runs/placement_outline.rst
Figures of the last recorded sign-off run  runs/signoff.csv
=========================================  ================================

3. Open Covers
==============

Every row of section 1 has a full cover. Two covers lie outside sign-off
and CI: the SRAM pin checks of R6 run in tests/unit/top, and the rate
check of R1 runs in the tile unit bench.

4. Clock Distribution Review
============================

The clock distribution of Hesdin-BP Specification, section 9.4, changed
the architecture after the freeze, so it was reviewed in the same way as
the plan. The review was made apart from the design work, with the
requirements and the section as its inputs and sections 8, 9 and 11 as
context. It worked cases through the section with the kit's Liberty tables
and the flow's wire resistance and capacitance, and read no script,
layout or report. Its findings are listed below with the change they
caused.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Change
     - Status
   * - C1
     - Taken from the ``clk`` edge at the pin, an output path of ``irq``
       (3.8 ns outside) with a register at the aimed mean insertion misses
       setup at the slow corner by 0.72 ns, and the drain stream by
       0.32 ns.
     - serious as written
     - The section now says that the external delays count from the mean
       clock arrival of the level's registers, as the constraints set them,
       so the insertion does not come out of the port budgets.
     - Text changed. The output paths are judged by sign-off's slack and
       port skew checks on each layout.
   * - C2
     - The stated 1.6 ns from the pin to the tiles' pins is higher than the
       1.03 ns that the Liberty stage delays give, and budgets taken from
       the resulting 3.4 ns insertion are too pessimistic.
     - moderate
     - The section gives 1.0 to 1.4 ns (Liberty stage sum and the flow's
       placement estimate) and an aimed insertion of 2.8 to 3.2 ns.
     - Text changed. The layout's figures are in its run record.
   * - C3
     - The tail flops of the tile scan chains hang from ``u_cg_tile3``'s
       output, which reaches them about 1.76 ns before the tiles' and the
       top's registers.
     - moderate
     - They take the gate's output through a buffer of their own, balanced
       as a branch, and the section names them.
     - Changed in the section and the trunk script.
   * - C4
     - An ``axil_clk`` register allowed 0.4 ns from the ``clk`` mean can be
       0.69 ns from a tile register, beyond the 0.6 ns spread.
     - minor
     - The ``axil_clk`` root is brought to within 80 ps of the ``clk``
       mean, with small buffers after the delay cells.
     - Changed in the section and the tree step.

The cases that showed no fault were the slew along the trunk (worst 84 to
103 ps at the typical corner against 150 ps), the balance at the fast
corner for branches built mostly of cells (within 35 ps of the tiles), the
root gates' enable check (about 2.9 ns left for enable logic at the slow
corner), scan shift across clock roots and tiles (about 20 ns of margin
at the lockup latches), hold on the feedthroughs and read returns (0.12 ns
of delay needed at the fast corner, set by the tiles' own spread), and the
``axil_clk`` crossings. The review found that a branch whose delay is
mostly wire ends about 0.24 ns late at the fast corner per 0.4 ns of wire
delay at the slow corner, which the repeaters towards a branch's loads
address. It did not check the port skew limits, how sign-off measures
skew, crosstalk on the trunk or any transistor-level behaviour.
