===================
Hesdin-BP Interface
===================

1. Top-Level Ports
==================

``hesdin_bp`` is seen through a footprint stream in, a drain stream out, an
AXI4-Lite register port, an interrupt, a memory BIST bus and the scan ports.
The streams follow AXI4-Stream and the register port follows AXI4-Lite
without the protection signals. Every output is driven from a register. All
ports are listed below.

=================  =======  =====  ============  =====  ========================================
Port               Dir      Width  Clock         Edge   Function
=================  =======  =====  ============  =====  ========================================
``clk``            in       1                    north  core clock
``rst_n``          in       1                    north  core reset, active low
``fp_tvalid``      in       1      ``clk``       west   footprint stream valid
``fp_tready``      out      1      ``clk``       west   footprint stream ready, from an ungated
                                                        register
``fp_tdata``       in       64     ``clk``       west   footprint stream data
``fp_tlast``       in       1      ``clk``       west   last beat of a view
``axil_clk``       in       1                    west   AXI4-Lite clock
``axil_rst_n``     in       1                    west   AXI4-Lite reset, active low
``axil_awvalid``   in       1      ``axil_clk``  west   write address valid
``axil_awready``   out      1      ``axil_clk``  west   write address ready
``axil_awaddr``    in       8      ``axil_clk``  west   byte address, bits 1:0 ignored
``axil_wvalid``    in       1      ``axil_clk``  west   write data valid
``axil_wready``    out      1      ``axil_clk``  west   write data ready
``axil_wdata``     in       32     ``axil_clk``  west   write data
``axil_wstrb``     in       4      ``axil_clk``  west   byte strobes
``axil_bvalid``    out      1      ``axil_clk``  west   write response valid
``axil_bready``    in       1      ``axil_clk``  west   write response ready
``axil_bresp``     out      2      ``axil_clk``  west   00 OKAY, 10 SLVERR
``axil_arvalid``   in       1      ``axil_clk``  west   read address valid
``axil_arready``   out      1      ``axil_clk``  west   read address ready
``axil_araddr``    in       8      ``axil_clk``  west   byte address, bits 1:0 ignored
``axil_rvalid``    out      1      ``axil_clk``  west   read data valid
``axil_rready``    in       1      ``axil_clk``  west   read data ready
``axil_rdata``     out      32     ``axil_clk``  west   read data
``axil_rresp``     out      2      ``axil_clk``  west   00 OKAY, 10 SLVERR
``dr_tvalid``      out      1      ``clk``       east   drain stream valid
``dr_tready``      in       1      ``clk``       east   drain stream ready
``dr_tdata``       out      64     ``clk``       east   drain stream data
``dr_tlast``       out      1      ``clk``       east   last beat of a block
``irq``            out      1      ``clk``       east   interrupt, active high, level
``bist_en``        in       1      ``clk``       north  BIST mode
``bist_sel``       in       4      ``clk``       north  SRAM select, 0 to 7 F0 to F7, 8 to 11
                                                        A0 to A3, 12 to 15 none
``bist_port``      in       1      ``clk``       north  0 port A, 1 port B of the selected SRAM
``bist_men``       in       1      ``clk``       north  memory enable
``bist_wen``       in       1      ``clk``       north  write enable
``bist_ren``       in       1      ``clk``       north  read enable
``bist_addr``      in       8      ``clk``       north  word address
``bist_din``       in       32     ``clk``       north  write data
``bist_bm``        in       32     ``clk``       north  bit write mask
``bist_dout``      out      32     ``clk``       north  registered read-back data
``scan_in``        in       8                    north  3:0 tile chains, 7:4 top chains
``scan_out``       out      8                    north  3:0 tile chains, 7:4 top chains
``scan_en``        in       1                    north  scan shift enable
``test_mode``      in       1                    north  test mode
=================  =======  =====  ============  =====  ========================================

The RTL ties ``scan_out`` to zero, and scan insertion connects the chains.
The external delay of each port is given in Hesdin-BP Specification, section
12.

2. Tile Ports
=============

``bp_tile`` is the hardened tile, instantiated four times in a row. All its
ports are on ``clk``. Its ports are listed below.

=====================================  ========  =====  ===========  ====================================
Port                                   Dir       Width  Edge         Function
=====================================  ========  =====  ===========  ====================================
``clk``, ``rst_n``                     in        1      north        clock and core logic reset
``scan_en``, ``test_mode``             in        1      north        test controls
``tile_id``                            in        2      north        tied to 0 to 3 at the top
``vb_in_valid`` / ``vb_out_valid``     in / out  1      west / east  view broadcast word valid
``vb_in_index`` / ``vb_out_index``     in / out  3      west / east  word index 0 to 7
``vb_in_data`` / ``vb_out_data``       in / out  64     west / east  word
``cc_in_valid`` / ``cc_out_valid``     in / out  1      west / east  GO command valid
``cc_in_tag`` / ``cc_out_tag``         in / out  2      west / east  view tag
``cc_in_half`` / ``cc_out_half``       in / out  1      west / east  footprint half of the view
``cc_in_first`` / ``cc_out_first``     in / out  1      west / east  first accepted view of the block
``st_in_ok`` / ``st_out_ok``           in / out  1      west / east  view finished by this tile and every
                                                                     tile to the west
``st_in_tag`` / ``st_out_tag``         in / out  2      west / east  tag of the view being reported
``st_in_err`` / ``st_out_err``         in / out  1      west / east  depth error in that view
``scan_in`` / ``scan_out``             in / out  4      west / east  tile scan chains
``rq0_valid``, ``rq1_valid``           out       1      north        read request, from the E0 register
``rq0_bank``, ``rq1_bank``             out       2      north        bank within the port's four
``rq0_addr``, ``rq1_addr``             out       8      north        word address
``rd0_valid``, ``rd1_valid``           in        1      north        read data valid
``rd0_data``, ``rd1_data``             in        32     north        read data
``ac_valid``                           out       1      north        contribution valid, registered
``ac_addr``                            out       8      north        voxel {x[1:0], y[1:0], z[3:0]} in the
                                                                     quadrant
``ac_data``                            out       24     north        signed contribution
``ac_first``                           out       1      north        first accepted view of the block
=====================================  ========  =====  ===========  ====================================

Every west pin ``<bus>_in`` has its east pin ``<bus>_out`` at the same
offset. For the view broadcast and the commands, ``<bus>_out`` equals
``<bus>_in`` delayed by exactly two ``clk`` cycles, through one register at
the west edge and one at the east edge, whatever the tile is doing. The tile
uses the west-edge copy, so tile t sees a word 2t cycles after ``u_tile0``.
The status outputs follow the same two-cycle path but are combined with the
tile's own state (section 5.3). The top drives ``u_tile0``'s west pins and
registers ``u_tile3``'s east pins. The RTL ties the tile's ``scan_out`` to
zero.

3. Footprint Stream
===================

3.1 View Format
---------------

A view is the run of beats up to and including a beat with ``fp_tlast``. A
view is accepted when it has exactly 263 beats, laid out as follows.

==========  ===========  ============================================================
Beat        Bits 63:32   Bits 31:0
==========  ===========  ============================================================
0           P01          P00
1           P03          P02
2           P11          P10
3           P13          P12
4           P21          P20
5           P23          P22
6           ignored      window origin, row r0 in 31:16 and column c0 in 15:0, signed
7 to 262    samples      samples
==========  ===========  ============================================================

Matrix entries are signed Q16.16. Sample beat j = beat - 7 carries column
c = j div 8 and rows 4(j mod 8) to 4(j mod 8) + 3. Row 4(j mod 8) + i is in
bits 16i+15:16i, so the window arrives column by column with the lowest row
in bits 15:0. Samples are signed 16-bit. ``fp_tlast`` is 1 on beat 262 only.

3.2 Errors
----------

A view whose ``fp_tlast`` comes early (on a beat before 262) or late (not on
beat 262) is discarded. A late view ends at the next ``fp_tlast``, and the
feeder takes the following beat as beat 0 of the next view. A view is counted, and
sets FRAME or GEOM, at the handshake of the ``fp_tlast`` beat that ends it.
A discarded view sets IRQ_STATUS.FRAME, is counted in VIEW_COUNTS and counts
toward the block's view count, so the source stays aligned with the block. Its samples
never reach the tiles.

A view with P02 or P22 nonzero is processed as if both were zero and sets
IRQ_STATUS.GEOM. Whether a discarded view can set GEOM is not specified.

3.3 Back-Pressure
-----------------

``fp_tready`` is 0 under any of the following conditions:

* the core logic is in reset,
* the registered ``bist_en`` is 1,
* no block is active (STATUS.BUSY is 0),
* the block has already received its VIEWS views,
* both footprint halves hold views that the tiles have not finished,
* the feeder's clock gate is closed.

``fp_tready`` rises one cycle after the feeder's clock gate opens, so the
first beat after an idle period is never lost. A source that is stopped
mid-view by a reset must send that view again from beat 0.

4. Footprint Banks
==================

The feeder writes each accepted view into one half of the eight footprint
banks F0 to F7 through port A, using the bit write mask. Sample (r, c) is
stored in bank 4 r[1] + 2 r[0] + c[0] at address {half, r[4:2], c[4:1]},
bits 15:0. For c of 1 or more it is also stored in bits 31:16 of word
(r, c-1), so every word holds a sample and its right neighbour. The words of
column 31 are written whole with a zero upper half. The two halves are used
alternately as ping-pong buffers, and each GO command names the half of its
view.

5. View Broadcast, Commands and Status
======================================

5.1 View Broadcast
------------------

The sequencer sends eight 64-bit words for every accepted view on ``vb_*``.
They are listed below.

======  ==========================================================================
Index   Word
======  ==========================================================================
0 to 5  footprint beats 0 to 5, the matrix, as received
6       footprint beat 6, the window origin, as received
7       block parameters, k (WSHIFT) in 52:48, oz in 47:32, oy in 31:16 and ox
        in 15:0, other bits ignored by the tile
======  ==========================================================================

The tile stores the words as the parameters of its next view. The words may
come in any order, and the tile stores each by its index. The sequencer
sends all eight words before the view's GO command and sends the next set
only after that GO, and only while at most one view is outstanding, because
a tile holds one set of next-view parameters.

5.2 GO Command
--------------

A cycle with ``cc_in_valid`` at 1 is a GO command for one view, with its tag,
footprint half and first-view flag. The view's parameters are the words
received before the GO. Tags count 0, 1, 2, 3, 0 and so on, one per GO from
reset. A tile queues one GO while it is still working on the previous view
and starts the queued view as soon as it can. The sequencer never has more
than two views outstanding at the tiles, one per half. There is no other
command, and a block is aborted only by a reset.

5.3 Status Chain
----------------

The top drives ``u_tile0``'s ``st_in_ok`` to 1, ``st_in_tag`` to the tag of
the oldest view not yet finished by all tiles and ``st_in_err`` to 0. Each
tile keeps done_tag, the tag of the last view whose every contribution it
has sent on ``ac_*``, with a reset value of 3. A tile has finished tag T when
done_tag equals T or T+1 modulo 4. This test is exact because at most two
views are outstanding. Each tile computes its outputs from its west-edge
copy as follows:

* ``st_out_ok`` is ``st_in_ok`` and the tile has finished ``st_in_tag``,
* ``st_out_tag`` is ``st_in_tag``,
* ``st_out_err`` is ``st_in_err`` or a depth error (W < 128) seen by the
  tile in view ``st_in_tag``.

The top registers ``u_tile3``'s status outputs at the east end. An ``ok``
of 1 there means that view ``st_out_tag`` is finished by all tiles, which
frees its footprint half, and an ``err`` of 1 with it sets
IRQ_STATUS.DEPTH.

6. Read Requests and Returns
============================

Each tile has two read ports. Port 0 reads even rows and port 1 odd rows. A
request for word (r, c) on port P carries ``rqP_bank`` = {r[1], c[0]}, which
selects bank 4 r[1] + 2P + c[0], and ``rqP_addr`` = {half, r[4:2], c[4:1]}.
There is no ready signal. Each tile port keeps at most five reads in flight,
and a credit returns in the cycle after its data is registered in the tile.

Read data returns in request order on each port. Without contention, a
request whose ``rqP_valid`` is registered at edge n has its ``rdP_valid``
and ``rdP_data`` driven in the cycle after edge n+3, and the tile registers
them at edge n+4. Each cycle lost to arbitration delays the return by one
cycle. The stages are described in Hesdin-BP Specification, section 5.

For each voxel the tile needs rows iv and iv+1 and columns iu and iu+1
(Hesdin-BP Specification, section 3.1). It reads them as follows:

* for iu from 0 to 31 it reads word (r, iu), which holds S(r, iu) and
  S(r, iu+1),
* for iu = -1 it reads word (r, 0) and uses its lower half as the right
  sample,
* a row outside 0 to 31 is not read and gives zeros,
* a neighbourhood with iu < -1, iu > 31, iv < -1 or iv > 31 reads nothing and
  gives zeros.

The reuse buffer may supply a word without a read, so the number of
requests per voxel is not fixed.

7. Contributions and Accumulation
=================================

A tile sends one contribution on ``ac_*`` for every voxel of every accepted
view, 256 per view, including zero contributions, at most one per cycle. The
top accepts one contribution per tile in every cycle, so there is no ready
signal. The order within a view is free, but every contribution of a view
precedes every contribution of the next view. ``ac_first`` is 1 for every
contribution of the first accepted view of the block.

Tile t's contributions go to accumulator bank A(t) at address ``ac_addr``.
A contribution with ``ac_first`` at 1 replaces the stored value with its
sign-extended ``ac_data``. Any other contribution is added to the stored
value with saturation to the signed 32-bit range.

8. Drain Stream
===============

The drain starts after the block's last view is finished by all tiles and
its last update is written. It sends 512 beats, one per cycle while
``dr_tready`` is 1. Beat b holds voxel n = 2b in bits 31:0 and voxel
n = 2b+1 in bits 63:32, where n = z + 16x + 128y for block voxel (x, y, z).
The order is therefore z fastest, then x, then y. ``dr_tlast`` is 1 on beat
511 only. Each value is the voxel's signed 32-bit total.

Voxel (x, y, z) is held in bank A(x div 4 + 2 (y div 4)) at address
{x[1:0], y[1:0], z[3:0]}. A block with no accepted view drains zeros.
IRQ_STATUS.DONE is set after the handshake of beat 511. ``dr_tvalid`` is 0
while the core logic is in reset and while the registered ``bist_en`` is 1.

9. Registers
============

9.1 Access Rules
----------------

The registers are 32 bits wide at word addresses. The rules below hold for
every access:

* reads of unmapped addresses return SLVERR with read data 0,
* writes to read-only or unmapped addresses return SLVERR and have no
  effect,
* ``axil_wstrb`` is honoured per byte on RW registers,
* writes to CTRL and IRQ_STATUS are made with all four byte strobes set, and
  their response to partial strobes is not specified,
* one write and one read can be in progress at a time,
* the write address and data can arrive in either order or together,
* a read whose address handshake follows a write's response returns the
  value after that write,
* ``axil_awready``, ``axil_wready`` and ``axil_arready`` are 0 while the
  AXI4-Lite domain is in reset.

9.2 Register Map
----------------

The registers are listed below.

=======  ===========  ======  ==========  ===============================================
Address  Name         Access  Reset       Fields
=======  ===========  ======  ==========  ===============================================
0x00     CTRL         W       none        bit 0 START, reads return 0 with OKAY
0x04     STATUS       R       0           bit 0 BUSY, bit 1 DRAINING, bit 2 CORE_RESET,
                                          bit 3 FEEDER_ACTIVE, bits 31:16 views received
                                          (accepted and discarded) in the current or
                                          last block
0x08     ORIGIN_XY    RW      0           bits 15:0 ox, bits 31:16 oy, signed
0x0C     ORIGIN_Z     RW      0           bits 15:0 oz, signed
0x10     VIEWS        RW      0           bits 15:0 view count N
0x14     WSHIFT       RW      0           bits 4:0 k
0x18     IRQ_STATUS   R/W1C   0x10        bit 0 DONE, bit 1 FRAME, bit 2 GEOM, bit 3
                                          DEPTH, bit 4 RESET
0x1C     IRQ_ENABLE   RW      0           bits 4:0, one enable per IRQ_STATUS bit
0x20     VIEW_COUNTS  R       0           bits 15:0 views accepted, bits 31:16 views
                                          discarded, in the current or last block
0x24     ID           R       0x48425031  constant
=======  ===========  ======  ==========  ===============================================

Unlisted bits read as 0. The RW registers are reset by ``axil_rst_n``.
STATUS, IRQ_STATUS and VIEW_COUNTS report core state and take their reset
values from the core logic reset, which either reset port asserts.

9.3 Status Fields
-----------------

The STATUS bits have the following meaning:

* BUSY is 1 from an accepted START until the drain's last bank read,
* DRAINING is 1 from the drain's first bank read until the handshake of its
  last beat,
* CORE_RESET is 1 while the core logic is in reset,
* FEEDER_ACTIVE is 1 while the feeder's clock gate is open, for information
  only.

The IRQ_STATUS bits are set by the events listed below. A bit stays set
until it is cleared by writing 1 to it.

===  ======  ==============================================================
Bit  Name    Set when
===  ======  ==============================================================
0    DONE    the handshake of the block's last drain beat completes
1    FRAME   a view is discarded (section 3.2)
2    GEOM    a view carries a nonzero P02 or P22
3    DEPTH   a view finishes in which a tile found a column with W < 128
4    RESET   the core logic is in reset
===  ======  ==============================================================

The core logic reset clears DONE, FRAME, GEOM and DEPTH and sets RESET.

9.4 START
---------

A write to CTRL with bit 0 at 1 is accepted with OKAY only when the core
logic is out of reset, BUSY is 0, VIEWS is not 0 and BIST mode is off.
Otherwise it returns SLVERR and has no effect. The write is decided at the
``axil_clk`` edge after which ``axil_bvalid`` rises for it, and BIST mode
counts as on when ``bist_en`` was 1 at the ``clk`` edge before that edge. A write with bit 0 at 0 does nothing and returns
OKAY. An accepted START copies ORIGIN_XY, ORIGIN_Z, VIEWS and WSHIFT into the
core, clears VIEW_COUNTS and the view count in STATUS, sets BUSY and makes
the feeder ready for the block's first view. Later writes to those four
registers take effect at the next START only.

10. Interrupt
=============

``irq`` is the OR of IRQ_STATUS and IRQ_ENABLE bit by bit, registered on
``clk``. It is a level, active high, and 0 while the core logic is in reset.
It follows a change of IRQ_STATUS or IRQ_ENABLE by one ``clk`` register.

11. Memory BIST Bus
===================

The BIST bus gives the chip's memory BIST controller access to one port of
one SRAM at a time. ``bist_en`` is registered with no reset and is not
affected by either reset. While the registered ``bist_en`` is 1, the
following hold:

* the BIST_EN pin of every SRAM is 1,
* ``fp_tready`` and ``dr_tvalid`` are 0 and no functional SRAM access is
  issued,
* the SRAM port selected by ``bist_sel`` and ``bist_port`` takes
  ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din`` and
  ``bist_bm`` on its BIST pins, with the macro's polarities, one cycle
  after they are presented: the bus is registered at the ports,
* every other SRAM port has BIST_MEN at 0.

An access presented in cycle n thus reaches the macro's pins in cycle
n + 1 and is taken by the macro at the end of that cycle.
``bist_dout`` is the selected port's DOUT, registered beside its SRAM,
then gathered with the other banks of its column into a column register,
and then selected and registered again. Reads may follow each other in
consecutive cycles, to any SRAM and port. Each read's data appears on
``bist_dout`` five cycles after the cycle in which the read's inputs are
presented, and stays until the next read's data or a change of
``bist_sel`` reaches ``bist_dout``, also five cycles after it is
presented. BIST_MEN of every SRAM is forced to 0 in the cycle before and the
cycle after each change of the registered ``bist_en``. The controller must
therefore keep ``bist_men`` at 0 for two cycles before and two cycles after
each change of ``bist_en``. ``bist_en`` may change only while the block is
idle, with STATUS.BUSY and STATUS.DRAINING both 0. For this rule a block is
busy from the ``axil_clk`` edge at which its START is decided (section 9.4).
A rise of ``bist_en`` at an earlier ``clk`` edge therefore refuses the
START, and a rise at that edge or later breaks the rule.

12. Scan and Test Modes
=======================

The modes are set by ``scan_en`` and ``test_mode`` as given in Hesdin-BP
Specification, section 9.1. In ``shift`` every clock gate is open and the
chains shift on ``clk`` and ``axil_clk`` at 40 ns. In ``test_mode`` the
reset synchronizers pass ``rst_n`` and ``axil_rst_n`` straight through. The
registers that drive a port or are read in the other domain (Hesdin-BP
Specification, section 8.2) then clear at the first edge of their clock at
which a reset port is low, and the other registers at once. ``irq`` thus
falls at the first ``clk`` edge at which ``rst_n`` is low. The
tile chains enter on ``scan_in[3:0]``, pass through ``u_tile0`` to
``u_tile3`` and leave on ``scan_out[3:0]``. The top's chains use
``scan_in[7:4]`` and ``scan_out[7:4]``.

13. Resets
==========

A reset of either domain is seen at the ports as listed below. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Interface
     - ``rst_n`` alone
     - ``axil_rst_n`` alone, or both
   * - Footprint stream
     - ``fp_tready`` 0, a partly received view is lost
     - ``fp_tready`` 0, a partly received view is lost
   * - Drain stream
     - ``dr_tvalid`` 0, a drain in progress is abandoned
     - ``dr_tvalid`` 0, a drain in progress is abandoned
   * - ``irq``
     - 0
     - 0
   * - AXI4-Lite
     - keeps answering, START returns SLVERR, STATUS reads 0x00000004,
       IRQ_STATUS reads 0x10, VIEW_COUNTS reads 0, RW registers keep their
       values
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` 0, a
       transaction not yet answered gets no response, RW registers return to
       their reset values
   * - BIST bus
     - not affected
     - not affected

A reset of the AXI4-Lite domain always resets the core logic as well, so a
running block is aborted by either reset. A write to IRQ_STATUS while the
core logic is in reset returns OKAY and has no effect.

After the reset ends, no block is active, IRQ_STATUS is 0x10 and ``irq`` is 1
only if IRQ_ENABLE.RESET is 1. A port may be used from the first cycle after
the logic behind it leaves reset. A START whose write handshake is at the
first ``axil_clk`` edge after the ``clk`` edge at which the core logic leaves
reset, or later, is accepted. The minimum reset length and the number of
cycles each reset takes to enter and leave are given in Hesdin-BP
Specification, section 8.3.

14. Shared Resources and Ordering
=================================

Where two requests can meet on one address or resource, the outcome is as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Resource
     - Requests that meet
     - Outcome
   * - Footprint bank, port B
     - requests of up to four tiles for the same bank in one cycle
     - Round-robin among the four tiles, with the last granted tile at the
       lowest priority. The losing request waits at its FIFO head, so a head
       request is granted within three cycles. Each tile port's requests are
       served and returned in order.
   * - Footprint bank, port A and port B
     - feeder writes and tile reads
     - The feeder writes only a half whose view every tile has finished, so
       it never writes a half that the tiles read.
   * - Accumulator address
     - two updates of one voxel within the three-cycle update pipeline
     - The later update is forwarded the earlier result, so the total equals
       the updates applied in order. Each voxel gets exactly one contribution
       per accepted view.
   * - Accumulator bank
     - drain reads and the next block's updates
     - The drain starts after the last update is written, and START is
       refused until the drain's last read, so they never overlap.
   * - Any SRAM
     - BIST accesses and functional accesses
     - ``bist_en`` changes only while the block is idle (section 11). While
       it is on, the hardware issues no functional access and holds both
       streams off. If ``bist_en`` changes during a block, that block's
       results are undefined.
   * - CTRL
     - START while BUSY, while the core logic is in reset or while BIST mode
       is on (section 9.4)
     - SLVERR, no effect.
   * - ORIGIN_XY, ORIGIN_Z, VIEWS, WSHIFT
     - a write during a block
     - Written at once, used from the next START only.
   * - IRQ_STATUS bit
     - a write-1-to-clear and a hardware set in the same ``clk`` cycle
     - The set wins and the bit stays 1.
   * - AXI4-Lite port
     - a read and a write handshaked in the same cycle
     - Both complete, and the order of their responses is free. A read of
       the register being written returns either the old or the new value.
