=======================
Hesdin-BP Design Review
=======================

1. Findings
===========

Before design work, the plan was reviewed by engineers who had no part in it.
They worked concrete cases through it and reported only faults that they
could show. Rows R1 to R9 come from the review of the first plan and rows S1
to S4 from a second review of the corrected plan. The plan was corrected for
every row, and the findings are listed below. A cover written as
``+test=NAME`` is a run of the top-level testbench. The status is the
result of the CI trial, the bench and mutants run and the placement runs listed in the run table of
the runs folder, or of the later bench, mutants and coverage run recorded there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - With four read credits per port, a credit is reused only in the cycle
       after its data reaches E4. A port then sustains four reads in five
       cycles, and the tile loses rate at steep row steps.
     - serious
     - Five credits per port and five-entry request FIFOs, with the read path
       unchanged (Hesdin-BP Specification, section 5).
     - Read-bound assertion in the read crossbar, ``+test=workload``
     - passed in the CI trial
   * - R2
     - With the feeder's gate closed and ``fp_tready`` high, beat 0 completes
       before the feeder's first clock edge. Beat 1 is taken as beat 0 and the
       first view after every idle period is discarded.
     - serious
     - ``fp_tready`` comes from an ungated register, is low while the feeder
       gate is closed and rises one cycle after it opens.
     - ``+test=wake``, ``+test=resets``
     - passed in the CI trial
   * - R3
     - The last column of one view and the first of the next can address the
       same window word, so a reuse tag without the half hits the previous
       view's samples.
     - serious
     - The half joins every reuse tag and in-flight match, and the reuse
       buffer is flushed at every view change.
     - ``+test=boundary``
     - passed in the CI trial
   * - R4
     - The throughput budget allowed 409 cycles per view and left the first
       view's load and the drain outside the measured window, so a design
       within it could miss 2.5 updates per cycle.
     - minor
     - The window runs from the first accepted beat to the last drain beat,
       which leaves 385 cycles per view (66.5% of peak).
     - ``+test=workload``, which fails below 2.5 updates per cycle and
       prints the figure ``update_rate``
     - passed in the bench, mutants and coverage run (3.132 updates per
       cycle)
   * - R5
     - Both voxels of a drain beat lie in one accumulator bank, so a drain
       through port B alone sends a beat every two cycles, 1,024 cycles per
       block.
     - minor
     - The drain reads through both ports, 512 cycles per block.
     - ``+test=workload``, ``+test=backpressure``
     - passed in the CI trial (512 cycles)
   * - R6
     - After power-on the SRAM root gate is closed, so BIST writes never
       reach the macros. A BIST access during a view corrupts a feeder write
       and returns BIST data to a tile.
     - serious
     - ``bist_en`` changes only while idle, forces the SRAM and read-back
       gates open independently of the reset, holds both streams off, blocks
       functional access and holds MEN low around each change.
     - ``+test=bist``
     - passed in the bench and mutants run
   * - R7
     - An inferred clock gate has its test input tied low or has none, so in
       shift its enable toggles with the shifted data and the chains lose
       bits.
     - serious
     - Synthesis infers no gates. Every gate is an RTL instance of the
       clock-gate wrapper on ``sg13g2_slgcp_1`` with its test enable on
       ``scan_en``.
     - Scan shift simulation through every chain, and a netlist check that
       every clock gate's test pin is on ``scan_en``, both planned and not
       yet run
     - not run
   * - R8
     - A view count of 0, a discarded first view or a block whose views are
       all discarded drains the previous block's totals or shifts the view
       count.
     - minor
     - START with a count of 0 is refused, discarded views count toward the
       block, the first accepted view carries the first-view flag and a block
       with no accepted view drains zeros.
     - ``+test=framing``, ``+test=registers``
     - passed in the CI trial
   * - R9
     - 0.37 mm2 of cells at 58% needs 0.638 mm2 of core, but an 845 x 745 um
       tile holds 0.629 mm2, and the tile cannot widen without losing the
       27 um margin at the die edge.
     - serious
     - Tile 845 x 765 um with a core of 841 x 761 um at 57.8%, recomputed
       from the first synthesis to 1,010 x 1,025 um in a 4,130 x 1,650 um
       die, because the tile's cells came out at 0.54 mm2.
     - Floorplan check script (utilization, pins)
     - passed at placement after the outline was recomputed; not run on a routed tile
   * - S1
     - A reset asserted asynchronously in one domain changes registers that
       drive the other domain between that domain's clock edges, where
       static timing of the related clocks does not cover them.
     - serious
     - Both synchronizer stages sample the port without an asynchronous
       clear, so assertion and release take effect on the domain's own edges.
     - ``+test=resets``, with a reset in each cycle of a transfer between
       the clocks
     - passed in the bench and mutants run
   * - S2
     - The weight (1/W)^2 rounds to zero in Q8.16 at the workload's depth of
       about 2,400 voxels, so every contribution is zero.
     - serious
     - The weight is (2^k/W)^2 with k = WSHIFT and fixed binary points, and a
       depth below 128 gives zero and sets DEPTH.
     - ``+test=workload`` at WSHIFT 11, ``+test=saturate``
     - passed in the CI trial
   * - S3
     - A reset of the AXI4-Lite domain alone clears the registers while the
       core runs on, and a pulse shorter than the synchronizers' sampling can
       be lost in one domain.
     - serious
     - Either reset aborts the block, the minimum length is 4 ``axil_clk``
       cycles, and IRQ_STATUS.RESET reports a core reset.
     - ``+test=resets``, each reset alone and both at the minimum length,
       mid-traffic, with an access in the first cycle after
     - passed in the bench and mutants run
   * - S4
     - A write to the origin or WSHIFT during a block changes the geometry
       between views, and a second START restarts the sequencer mid-block.
     - serious
     - START copies the parameters into the core, and START while busy
       returns SLVERR with no effect.
     - ``+test=two_blocks``, ``+test=registers``
     - passed in the CI trial
