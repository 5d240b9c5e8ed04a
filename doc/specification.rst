=======================
Hesdin-BP Specification
=======================

1. Function
===========

Hesdin-BP is the cone-beam FDK voxel backprojector of the inspection CT
reconstruction chip. It is a hard macro on IHP SG13G2 clocked at 133.33 MHz
(7.5 ns). It updates an 8x8x16 voxel block one view at a time and drains the
finished block on a second stream.

A view arrives on the 64-bit footprint stream as the view's 3x4 projection
matrix, its window origin and a 32x32 window of ramp-filtered 16-bit samples.
The top's feeder writes the window into one half of eight footprint banks
while the tiles read the previous view from the other half. Each of four
tiles owns a 4x4x16 quadrant of the block. For every voxel a tile reads a 2x2
neighbourhood of samples, interpolates it bilinearly and applies the
inverse-square weight. The top adds each contribution into that tile's
accumulator bank. After the block's last view the top sends the 1,024 totals
on the 64-bit drain stream. An AXI4-Lite port on the half-rate clock sets the
block origin, weight scale and view count, and reports status and an
interrupt.

The design has two levels. The top level ``hesdin_bp`` contains four
instances of the hardened tile ``bp_tile`` (``u_tile0`` to ``u_tile3``, west
to east) and twelve two-port 256x32 SRAMs. Tile t covers block x from
4(t mod 2) and block y from 4(t div 2). Its reuse buffer size is the tile
parameter ``REUSE_ENTRIES``, which the requirements allow from 4 to 16. The
tile is built with four entries, its default, and the top never overrides
it, so the cell, layout and rate figures of this document are for four
entries.

The following sizes are first estimates, to be replaced by synthesis results.

==============================  ================  ============================
Item                            Cells (estimate)  Area after repair (estimate)
==============================  ================  ============================
``bp_tile``, each of four       17,000            0.37 mm2
``hesdin_bp`` own logic         13,000            0.40 mm2
Total placed cells              81,000
==============================  ================  ============================

The ports, stream formats and registers are specified in Hesdin-BP
Interface.

2. Workload Geometry
====================

The block assumes a circular orbit about the z axis, so the depth and the
detector column of a voxel do not change along z. The matrix entries P02 and
P22 are therefore taken as zero. Voxel coordinates are centred on the
isocentre and detector coordinates on the central ray.

The testbench's workload uses the following geometry, in units of one voxel.

======================================  ====================================
Parameter                               Value
======================================  ====================================
Source to isocentre                     2,400
Source to detector                      4,800
Detector pixel pitch, both directions   2
Views                                   32, equally spaced over one rotation
WSHIFT                                  11
======================================  ====================================

For view angle phi the matrix below maps a voxel (x, y, z, 1) to the detector.
Each entry is rounded to the nearest Q16.16 value before it is sent.

::

    P = | -2400 sin phi   2400 cos phi     0      0   |
        |       0              0         2400     0   |
        |   -cos phi       -sin phi        0    2400  |

The third row gives the depth W = 2400 - x cos phi - y sin phi from the
source. The magnification at the isocentre is 2 and the pixel is 2 voxels,
so a voxel at the isocentre projects onto one pixel. The block's footprint
then fits well inside the 32x32 window when the window origin is placed at
the block's projection. With WSHIFT 11 the weight (2^11/W)^2 is about 0.73
at the isocentre.

3. Arithmetic
=============

3.1 Computation
---------------

Every value is an exact integer of the width given in section 3.2, and
nothing overflows except where a saturation is written. Division and the
arithmetic right shift (written ``>>>``) round toward minus infinity. The
matrix entries P[i][j] are used as their raw signed 32-bit integers. The
window origin (c0, r0) comes with each view. The block origin (ox, oy, oz)
and k = WSHIFT are copied from the registers at START.

For the voxel column at local (xl, yl) of tile t, with block voxel
x = 4(t mod 2) + xl and y = 4(t div 2) + yl, the column setup computes the
following values.

::

    X  = ox + x      Y = oy + y      Z0 = oz
    Wq = P20*X + P21*Y + P23
    Aq = P00*X + P01*Y + P03
    Bq = P10*X + P11*Y + P12*Z0 + P13
    ok = (Wq >= 2^23)                      depth W >= 128
    e  = position of the leading 1 of Wq   (23 to 49)
    s  = e - 23
    m  = Wq >> s                           2^23 <= m < 2^24
    An = sat32((Aq >>> s) - c0*m)
    Bn = sat32((Bq >>> s) - r0*m)
    R  = floor((2^47 - 1) / m)             2^23 <= R < 2^24
    u  = floor(An*R / 2^31)                window column
    v0 = floor(Bn*R / 2^31)                window row at z = 0
    dv = sat24(floor(P12*R / 2^(31+s)))    row step per voxel
    wt = usat24(floor(R*R * 2^(2k-2e)))    weight (2^k/W)^2

The saturations sat32 and sat24 clamp to the signed 32-bit and 24-bit range,
and usat24 clamps to 2^24 - 1. When 2k - 2e is zero or positive the weight
always saturates. Otherwise it equals R*R shifted right by 2e - 2k.

For each voxel z from 0 to 15 of the column, the stepper, the fetch and the
interpolator compute the following values. S(r, c) is the window sample at
row r and column c, and it is zero outside rows and columns 0 to 31.

::

    v  = v0 + z*dv
    iu = u >>> 16      fu = (u >>> 8) & 255
    iv = v >>> 16      fv = (v >>> 8) & 255
    a  = S(iv, iu)     b = S(iv, iu+1)
    c  = S(iv+1, iu)   d = S(iv+1, iu+1)
    h0 = a*(256-fu) + b*fu
    h1 = c*(256-fu) + d*fu
    N  = h0*(256-fv) + h1*fv
    I  = floor((N + 2^15) / 2^16)          round half up
    C  = floor((I*wt + 2^15) / 2^16)       round half up

C is the voxel's contribution. A column with ok = 0 contributes zero for all
16 voxels and reports a depth error. The accumulator takes acc = C,
sign-extended, for the first accepted view of the block and
acc = sat32(acc + C) for every later view.

The reference model implements exactly these steps, and the RTL matches it
bit for bit.

3.2 Formats
-----------

The widths and binary points of the quantities above are listed below.
Q8.16 denotes an unsigned value with 8 integer and 16 fraction bits.

====================  =====================  ===============  ====================
Quantity              Width                  Fraction bits    Formed by
====================  =====================  ===============  ====================
P[i][j]               signed 32              16               input
c0, r0, ox, oy, oz    signed 16              0                input
k                     unsigned 5             0                input
X, Y, Z0              signed 17              0                exact
Wq, Aq, Bq            signed 51              16               exact
s                     unsigned 5             0                exact, 0 to 26
m                     unsigned 24            39 - e           truncated
An, Bn                signed 32              39 - e           truncated, saturated
R                     unsigned 24            e + 8, as 1/W    floor
u, v0                 signed 25              16               floor
dv                    signed 24              16               floor, saturated
wt                    unsigned 24            16 (Q8.16)       floor, saturated
v                     signed 29              16               exact
iu / iv               signed 9 / signed 13   0                floor
fu, fv                unsigned 8             8                truncated
a, b, c, d            signed 16              0                input
h0, h1                signed 24              8                exact
N                     signed 32              16               exact
I                     signed 16              0                round half up
C                     signed 24              0                round half up
acc                   signed 32              0                saturated
====================  =====================  ===============  ====================

The weight scale k exists because (1/W)^2 rounds to zero in Q8.16 at any
usable depth. The product I*wt stays below 2^39, so C never overflows its 24
bits. The rule W >= 128 keeps s at zero or above, so m is always Wq shifted
right. With k = 11 the weight never saturates. At W = 128 it is 2^24 - 2.

4. Tile Pipeline
================

A tile processes its 16 voxel columns of 16 voxels for each view. The
units below are listed in pipeline order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Column setup
     - Computes ok, u, v0, dv and wt once per column (section 3.1) with one
       divider and one shared multiplier pipelined in two or more stages.
       Columns are taken with xl fastest, then yl. The first column is ready
       within 45 cycles of taking a view's parameters, and a column follows
       every 16 cycles or faster. The next view's parameters are taken while
       the last columns of the current view are still in progress.
   * - Voxel stepper
     - Steps v by dv along z, splits u and v into integer parts and
       truncated 8-bit fractions, and marks neighbourhoods that lie partly or
       wholly outside the window.
   * - Fetch
     - Reads the two words of a neighbourhood, the even row on read port 0
       and the odd row on port 1, so the two never share a port. A reuse
       buffer of ``REUSE_ENTRIES`` words, tagged by footprint half, row and
       column, supplies words read recently. The buffer is flushed at every
       view change, and the half is part of every tag and in-flight match.
       Each port keeps five reads in flight and matches returns in order.
   * - Interpolator
     - Forms I and C (section 3.1).
   * - Contribution
     - Sends exactly one contribution per voxel of every accepted view, at
       most one per cycle, with its voxel address and the first-view flag.

The setup of column k+1 overlaps the voxels of column k. The reuse buffer
changes only the number of bank reads, never a result. A view's GO command
is queued one deep, so a tile can accept the next view while it finishes the
current one. A tile reports each finished view and any depth error on the
status chain. The commands, the status chain and the tile's ports are
specified in Hesdin-BP Interface, sections 2 and 5.

5. Read Path
============

A tile's read request passes through five registers on its way to the bank
and back. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Stage
     - Register
     - Placement
   * - E0
     - Tile request register (``rq0_*``, ``rq1_*``)
     - tile, north edge
   * - E1
     - Head of the top's five-entry request FIFO for that tile port
     - channel 1, at the crossbar
   * - E2
     - SRAM port B address, after the bank's 4:1 round-robin arbiter and
       address mux
     - at the bank
   * - E3
     - DOUT register, with no logic before it
     - within 100 um of the bank's pins
   * - E4
     - Tile read data register (``rd0_*``, ``rd1_*``), after a 4:1 return
       mux
     - tile, north edge

The grant pops the FIFO in the same cycle. A losing request stays at the
FIFO head. Without contention a request registered at E0 on edge n reaches
E1 at n+1, E2 at n+2, E3 at n+3 and E4 at n+4, so its data is back in the
tile four cycles after the request register.

The number of credits follows from this latency. The tile reuses a credit in
the cycle after its data reaches E4, so the next request on that credit is
registered at edge n+5. One credit therefore carries one read every five
cycles, and one read per port per cycle needs five credits. With four credits
a port reaches only four reads in five cycles. Each tile port holds at most
five reads in flight, so the five-entry FIFO never overflows.

The bound cannot be relaxed by pipelining distance. An added stage would
need a sixth credit and would still lower the rate under contention, so the
long wires from the strip to the far tile are closed by timing (section 12).
The bank mapping and the arbitration rules are specified in Hesdin-BP
Interface, sections 6 and 14.

6. Accumulate and Drain
=======================

The top keeps one accumulator bank A0 to A3 for each tile and accepts one
contribution per tile per cycle. A contribution's address is read through
port B, the contribution is added with 32-bit saturation, or written alone
when it carries the first-view flag, and the result is written through port
A three cycles after the read. An update to an address still in that
pipeline is forwarded from it, so the totals equal the contributions applied
in arrival order.

After the block's last view is finished by all tiles and its last update is
written, the drain reads the accumulator banks through both ports. The two
voxels of a beat lie at consecutive addresses of one bank, and each port
reads one of them, so the drain sends one 64-bit beat per cycle and 512
beats per block. The block stays busy until the drain's last read, and a
new block can then start while the last beats are still being sent. The drain format and order are specified in Hesdin-BP
Interface, section 8.

The drain reserves one of four queue slots for each read it issues, so
the three cycles of read latency never overrun the queue while
``dr_tready`` is 0. The queue is the port register, which drives the drain
stream, and a ring of three slots behind it. A beat from the read
pipeline is written into the ring's write slot in the cycle in which it
arrives and is kept there unless the port register takes it, so
``dr_tready`` selects only the port register's next beat and steps the
ring's counters. The beats leave in the order in which they were read.
A proof by k-induction (``make formal``) shows that every output of the
drain equals, in every cycle, that of a queue whose four entries shift
towards the port register (``dr_tdata`` while ``dr_tvalid`` is 1).

7. Throughput
=============

The peak rate is four voxel updates per cycle, one per tile. The sustained
rate is 32 x 1,024 updates divided by the cycles from the first accepted
footprint beat of a 32-view block to its last drain beat, with both streams
always ready. The testbench's workload run measures it and prints it as
``FIGURE update_rate``. The target is 2.5 updates per cycle.

The target allows 32,768 / 2.5 = 13,107 cycles for the run. Three parts of
the run cannot overlap the tiles' work. They are the first view's 263 input
beats, the pipeline fill of about 20 cycles (estimate) and the 512 drain
beats. The remaining 13,107 - 263 - 20 - 512 = 12,312 cycles give 384.75,
about 385, cycles per view. A tile updates its 256 voxels of a view in 256
cycles at peak, so it must keep 256 / 385 = 66.5% of its peak rate through
column setup, arbitration losses and view changes. The feeder needs 263 of
the 385 cycles, so the footprint stream does not limit the rate.

8. Clocks and Resets
====================

8.1 Clocks
----------

The block has two clocks, both supplied by the chip with their rising edges
aligned at the block boundary. They are listed below.

==============  =============================  ============  ==========================================
Clock           Functional and capture period  Shift period  Source
==============  =============================  ============  ==========================================
``clk``         7.5 ns                         40 ns         core clock, the chip's PC133 SDRAM clock
``axil_clk``    15 ns                          40 ns         synchronous divide-by-two of ``clk``
==============  =============================  ============  ==========================================

The two clocks are timed together as related clocks. Signals cross between
them without synchronizers, and static timing covers every crossing.

8.2 Resets
----------

Each reset port is active low and passes through its own two-stage
synchronizer (``u_core_rst_sync`` on ``clk`` for ``rst_n``,
``u_axil_rst_sync`` on ``axil_clk`` for ``axil_rst_n``). Both stages sample
the port with no asynchronous clear, so assertion and release both take
effect on an edge of the domain's own clock. In ``test_mode`` each
synchronizer passes its port straight through.

The core logic reset is a ``clk`` register (``core_rst_q``) that is asserted
while either synchronizer output is asserted. It is the asynchronous clear
of the core's registers and drives the tiles' ``rst_n``. The AXI4-Lite
domain is reset only by ``axil_rst_n``.

A register cleared asynchronously changes when the clear arrives through
the reset tree, at no clock edge. The registers that drive a port or are
read in the other domain therefore take the reset through D and have no
asynchronous clear. They are listed below. The core's synchronous clear
is asserted one ``clk`` edge ahead of ``core_rst_q`` and released with it,
so the core registers that take it enter and leave reset at the same edges
as the rest of the core. The AXI4-Lite domain has no asynchronous clear.
Its registers take the output of ``u_axil_rst_sync`` as their synchronous
clear, because a synchronizer's first stage must feed its second stage and
nothing else. In ``test_mode`` the synchronous clears follow the reset
ports, and these registers clear at the first edge of their clock at which
a port is low.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Clear
     - Registers
   * - Core, from ``core_sync_n`` and ``axil_rst_sync_n`` ahead of
       ``core_rst_q``
     - ``fp_tready`` and the feeder's gate enable, ``dr_tvalid``, ``dr_tlast``
       and every control register of the drain, ``irq`` and IRQ_STATUS, the
       block state and the view counts
   * - AXI4-Lite, from ``axil_rst_sync_n``
     - every register of the register file

Sign-off's timing times recovery and removal at the clear pins but not the
clear-to-output arcs. The project's flat timing follows those arcs and
holds every path through an asynchronous clear that ends at a port or at a
register of the other clock, in each mode at the slow and fast corners. On
the top's third layout of this RTL, whose whole sign-off run passes, no
such path exists in any mode at either corner, on sign-off's extraction
(Hesdin-BP Run Record: Reset Clear Through D, section 17).
Paths through a clear that end at a register of the same clock are listed
for information, because such a register is held by the same reset, takes
it through D at the same edge, or has no reset and no defined value until
it is written.

The effect of each reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Logic
     - ``rst_n`` alone
     - ``axil_rst_n`` alone, or both
   * - AXI4-Lite registers and handshakes
     - keep their values and keep operating
     - cleared to their reset values
   * - Sequencer, feeder, tiles, crossbar, accumulate, drain, IRQ_STATUS
     - reset, so a running block is aborted
     - reset, so a running block is aborted
   * - SRAM contents
     - kept but not used
     - kept but not used
   * - BIST registers
     - not reset
     - not reset

A running block is always aborted because either reset asserts the core
logic reset. IRQ_STATUS.RESET tells software afterwards that the core was
reset. What each reset does at the ports is specified in Hesdin-BP
Interface, section 13.

8.3 Reset Timing
----------------

Both clocks must run during a reset. Counting rising edges of a domain's
clock after its reset port changes, each reset takes effect as follows. On
assertion, the registers take their reset values at the edge given and the
ports show them from it. On release, the registers are last held at the
edge given and run from the next one.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Event
     - Assertion
     - Release
   * - AXI4-Lite domain, after ``axil_rst_n``
     - third ``axil_clk`` edge
     - second ``axil_clk`` edge
   * - Core logic, after ``rst_n``
     - third ``clk`` edge
     - third ``clk`` edge
   * - Core logic, after ``axil_rst_n``
     - first ``clk`` edge after the second ``axil_clk`` edge, at most the
       fifth ``clk`` edge
     - first ``clk`` edge after the second ``axil_clk`` edge, at most the
       fifth ``clk`` edge

So ``axil_awready``, ``axil_wready`` and ``axil_arready`` of an idle register
port fall at the third ``axil_clk`` edge after ``axil_rst_n`` falls and rise
at the third edge after it rises.

A port that changes within the first stage's setup and hold window can add
one edge of its clock to each figure. Core logic leaves reset only when both
synchronizer outputs have been released.

The minimum length of a reset pulse on either port is 4 ``axil_clk`` cycles
(60 ns, 8 ``clk`` cycles). This length covers both synchronizers and the
crossing between them, as follows.

* A 60 ns pulse at any phase spans four ``axil_clk`` edges and eight ``clk``
  edges. Only the first and last of these can fall in a first stage's setup
  and hold window, so the ``axil_clk`` synchronizer takes at least three
  clean low samples and the ``clk`` synchronizer at least seven.
* The AXI4-Lite domain is therefore held in reset for at least three
  ``axil_clk`` cycles. The core logic reset follows its synchronizer for at
  least seven ``clk`` cycles after ``rst_n``, and it follows the AXI4-Lite
  synchronizer one ``clk`` edge later for at least six ``clk`` cycles after
  ``axil_rst_n``.
* A core reset of six ``clk`` cycles spans at least three ``axil_clk`` edges,
  so the AXI4-Lite domain always sees a core reset, even one caused by
  ``rst_n`` alone, and refuses START for its duration.
* A value that crosses between the clocks is held for one ``axil_clk``
  cycle. After ``axil_rst_n``, alone or with ``rst_n``, both domains are in
  reset together for at least two full ``axil_clk`` cycles, so a transfer
  caught at either end is cleared on both sides. One common cycle would be
  enough, and the second is margin.
* Every core register, including those behind a closed clock gate, must be
  cleared within the six ``clk`` cycles of the shortest core reset.

9. Modes, Scan and Clock Gating
===============================

9.1 Modes
---------

The block has three timing modes, set by the two test ports as listed
below.

===========  ===========  =============  =====================
Mode         ``scan_en``  ``test_mode``  Clocks
===========  ===========  =============  =====================
``func``     0            0              7.5 ns and 15 ns
``shift``    1            1              both 40 ns (25 MHz)
``capture``  0            1              7.5 ns and 15 ns
===========  ===========  =============  =====================

9.2 Scan
--------

Every flop is a scan flop. Each tile has four chains, which enter on
``scan_in[3:0]`` at its west edge and leave on ``scan_out[3:0]`` at its east
edge through lockup latches, and the four tiles are chained in a row. The
top adds four chains of its own. The top's ``scan_in[3:0]`` and
``scan_out[3:0]`` carry the tile chains and ``scan_in[7:4]`` and
``scan_out[7:4]`` the top's chains. The RTL ties every ``scan_out`` to zero,
and scan insertion connects the chains.

A lockup latch is open while its clock is low, so the last bit of a tile's
chain leaves half a cycle after the rising edge, and the next tile captures
it with half a cycle of hold margin whatever the skew between the tiles'
roots. Inside the top, a latch is placed wherever a chain passes from one
clock root to another. The chains end at the chip's pins without a latch,
because the top's scan outputs keep half the period outside. For the tile
chains, a tail flop on ``u_tile3``'s clock takes the last bit from the tile's
latch at the next rising edge, so each of these chains is one flop longer
than the four tiles' chains together. Every ``scan_out`` passes an AND gate
with ``scan_en`` and is held at 0 outside shift.

9.3 Clock Gating
----------------

Clock gating has two levels. Every gate is an instance of the clock-gate
wrapper around ``sg13g2_slgcp_1`` with its test enable on ``scan_en``, so
every gate is open in shift. The top's root gates are listed below.

=================================  ===========================================================
Gate                               Clock it drives
=================================  ===========================================================
``u_cg_tile0`` to ``u_cg_tile3``   the tiles' ``clk`` pins, from one shared registered enable
``u_cg_feeder``                    footprint feeder
``u_cg_xbar``                      request FIFOs, arbiters and read crossbar
``u_cg_accum``                     accumulate pipelines
``u_cg_drain``                     drain
``u_cg_sram``                      footprint and accumulator SRAMs
``u_cg_bist``                      BIST input stage and read-back registers
=================================  ===========================================================

The four tile gates share one enable, so a feedthrough never crosses from a
running tile into a stopped one. Every root gate and the register file's gates are
open while their domain is in reset, so that each register behind them is
cleared on the first clock edge of the reset, whatever its power-up state. Inside the tile and the top, each register
group that holds its value for many cycles (column setup results, reuse
buffer entries, view parameters, pipeline stages) sits behind its own
RTL-instantiated gate.

Synthesis infers no clock gates. The available inference either ties a
gate's test input low or uses ``sg13g2_lgcp_1``, which has none. In shift
such a gate's enable toggles with the shifted data, so it drops clock edges
and the chains lose bits.

When no block is active and BIST is off, only the clock trunk to the root
gates, the sequencer, the wake-up logic on ``fp_tvalid`` and the AXI4-Lite
domain toggle. Idle standard-cell power must stay at or below 15% of the
power at full load. The first estimate is about 1.5 mW idle against 35 mW
at full load.

9.4 Clock Distribution
----------------------

The top's ``clk`` distribution is built from the floorplan in two parts. A
trunk of fixed taps carries the clock from the pin to the root gates and to
the tiles, and the tree builder makes the branches below the root gates.
Every cell of the trunk is ``sg13g2_buf_16``, and every trunk net has a
non-default rule of double width and spacing. The taps are listed below,
from the pin outwards.

==========================  ==========================================  ======================================
Tap                         Place                                       Drives
==========================  ==========================================  ======================================
Entry                       north margin, below the ``clk`` pin         centre tap and tile bar
Centre tap                  centre gap, middle of pin channel 2         two sub-taps
Sub-taps                    beside the centre tap                       half the root gates and register taps
Tile bar                    centre gap, 12 um above the tile row        one repeater towards each half
Bar repeaters               channel 1, halfway to each half's tap       the half's tap
Half taps                   channel 1, between two tiles' ``clk`` pins  two tile gates
Tile gates                  at each tile's ``clk`` pin                  a buffer for the pin
==========================  ==========================================  ======================================

The spine from the entry to the tile bar runs down the 369 um gap between
bank columns 1 and 2, where Metal4 and Metal5 are free over no macro. The
bar runs along channel 1, above the tiles' read pins. Each tile's
``clk`` pin is at the middle of its north edge, so the four taps are
equally far from the centre and the tiles' pins get the clock within a few
tens of picoseconds of each other. The feedthroughs and the read returns
between the tiles then see only the tiles' own spread.

Every root gate (``u_cg_feeder``, ``u_cg_xbar``, ``u_cg_accum``,
``u_cg_drain``, ``u_cg_sram``, ``u_cg_bist`` and the sequencer's two gates)
stands at the centre tap and is followed by a ``sg13g2_buf_16``, which drives
the root of its branch. The gate cell is the smallest of its kind and
drives only that buffer. The root gates are shared between the two
sub-taps by the position of their loads, west half and east half, so that
no trunk buffer drives more than the fanout limit of 8.

Four branches hold gates of their own (the read crossbar's ``u_cg_dout``,
the BIST banks' ``u_cg_bank``, the accumulate pipelines' read gates and the
feeder's word gates). Left to the tree builder, such a gate hangs at a leaf
of its parent's tree, up to 2 mm from its leaf buffer and a whole tree
later than the parent's registers. Each group of inner gates within
400 um of each other therefore gets a feed of its own from the root
buffer, a ``sg13g2_buf_16`` at the group's centre with repeaters at most
400 um apart on the way, and the parent's registers get a buffer of their
own beside the root buffer.

The registers on ``clk`` without a gate hang from buffers of their own at
the centre tap: one for those within 400 um of the tap, and one for each
half of the die beyond that. A half with fewer than 8 such registers joins
the middle group.

Where the centre of a branch's loads is more than 400 um from the tap,
repeaters at most 400 um apart carry the branch along its channel towards
them, so that no branch begins with a long wire, whose delay would not
follow the corners as the cells do. The tree builder then works on each
branch below these buffers alone, and on the gates inside the branches, with
buffers 200 um apart and clusters of at most 8 sinks. It is not given the
trunk or the tiles, so it inserts no delay chain to match them.

The tail flops of the tile scan chains (section 9.2) are clocked by
``u_cg_tile3``. They take its output through a buffer of their own beside
the gate, and this buffer is balanced as a branch like the others.

The tile sets the latency that the top's registers must meet. Its
insertion delay from its ``clk`` pin, from the tile's sign-off netlist and
parasitics, is listed below.

========  ==========  ==========  =========
Corner    Earliest    Mean        Latest
========  ==========  ==========  =========
slow      1.51 ns     1.756 ns    2.05 ns
fast      0.65 ns     0.766 ns    0.89 ns
========  ==========  ==========  =========

At the slow corner the tiles' pins get the clock 1.0 to 1.4 ns after the
``clk`` pin, after the entry, three trunk stages, a gate and its buffer over
about 2.5 mm. The Liberty stage delays give 1.03 ns and the flow's
placement estimate 1.43 ns. The tiles' registers therefore arrive 2.8 to
3.2 ns after the pin, which is the mean insertion the design aims at. Most
of it is the tile's own insertion. It is below the 4.46 ns of the previous
tree, which balanced the top to the tiles with chains of up to 30 buffers
at its roots. The external delays of the ports (section 12) count from the
mean clock arrival of the level's registers, so the insertion does not come
out of the port budgets.

The top's branches are shorter than that, because the root gates are
nearer the pin and a branch spans at most half the die from the centre tap.
After the tree builder, three steps bring them to the tiles' registers, at
the slow corner.

* A gate inside a branch is moved to an earlier buffer of its parent's tree
  that stands within 300 um of it, until its registers arrive with the
  parent's own.
* Within each branch, the branch's own register tree and each inner gate
  wait behind small buffers for the latest of them.
* Each branch gets small buffers (``sg13g2_buf_2``) in front of its root gate,
  or its root buffer where it has none, until the middle of its earliest
  and latest registers is within 80 ps of the latest branch's. The spread
  across the die is set by the ends of the branches, so the middle and
  not the mean is aligned, and a tile's middle is its pin's arrival plus
  its mean insertion.

These are balance stages of one branch each, not a trunk. They are small
buffers, which follow the corners as the tiles' own buffer trees do. The
tiles' internal spread of 0.54 ns at the slow corner is most of the
0.6 ns budget for the spread across the top and the tiles, so the top's
registers must fall inside the tiles' window.

Routing moves the branches apart again, since the stages are set on
placement parasitics, and the clock buffers that the ECO puts before far
sinks add a stage to them. On the sixth layout the top's registers arrived
3.03 to 3.78 ns after the pin and the tiles' 2.79 to 3.18 ns. The ECO
therefore trims the balance on the routed database in two passes after
its drive passes, from sign-off's extraction at the slow corner:

* Each ECO clock buffer that stands behind a buffer of the tree is moved
  beside it, onto that buffer's input net, where that net has fewer than
  8 loads. Its sinks then keep their stage count.
* Each chain of balance stages, upstream chains first, loses stages from
  its head while its latest register arrives more than 0.45 ns after the
  earliest register of top and tiles, and as long as its earliest register
  stays after that one.
* A leaf buffer that lies farther than half its net's reach from every
  one of its registers moves to their centre, where a register clock pin
  reads 0.18 ns of slew or more at the slow corner (about 143 ps
  typical).

The trim counts a tile's registers as arriving between the earliest and
the latest after its pin at the slow corner, as measured on sign-off's
extraction of the routed tile when its views are written. In flat timing
of the sixth layout, the tile's registers arrived 1.497 to
1.825 ns after its pin.
Stages are only taken out.

``axil_clk`` enters on the west edge and drives the register file. Its tree
is small, so delay cells and then small buffers at its root bring the mean
of its registers to within 80 ps of the mean of the ``clk`` registers at
the slow corner, and hold repair takes the rest at the fast corner.

In shift every gate is open through its test enable, so the clock takes the
same trunk and branches as in the functional modes. The balance stages and
the trunk are built before timing repair, so the repair sees the final
clock latencies.

10. Memories
============

All twelve SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x
136.97 um, signal pins on the south edge on Metal2, obstruction on Metal1 to
Metal4, supply pins on Metal4), each behind the ``sram_2p_256x32`` wrapper.
Their use is listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Instances
     - Banks
     - Port A
     - Port B
   * - ``u_fbank0`` to ``u_fbank7``
     - F0 to F7
     - feeder writes
     - tile reads
   * - ``u_abank0`` to ``u_abank3``
     - A0 to A3
     - accumulate writes, drain reads
     - accumulate reads, drain reads

The wrapper ties A_DLY and B_DLY to 1, and the BIST clocks to the bank's
functional clock. The macro's slow-corner Liberty gives 5.25 to 5.57 ns from
clock to DOUT and a maximum DOUT load of 64 fF. Every DOUT therefore goes
straight into a register beside the macro. The slow-corner hold
requirements reach about 1.0 ns on A_DIN and 0.85 ns on B_ADDR, so every SRAM
input gets delay cells (estimate 2 to 4% of the top's cell area).

The BIST rules are as follows. ``bist_en`` may change only while the block
is idle. While its registered copy is 1, the SRAM and read-back clock gates
are forced open, independently of the core reset, both streams are held off
and no functional SRAM access is issued. MEN of every SRAM is held low for
one cycle on each side of each change of the registered ``bist_en``. The
bus is registered at the ports and drives the 24 BIST ports from that
input stage, and the read-back is registered beside each bank, then in a
register for each column of three banks, then at the port. Each column
registers its own copy of the select, the port and the read flag from the
ports, so every read-back register before the output register drives logic
of one column only and can be placed beside that column. The BIST bus is
specified in Hesdin-BP Interface, section 11.

11. Floorplan
=============

The outline below is a first estimate derived from the cell estimates of
section 1. It is recomputed from the first synthesis and fixed at RTL
freeze. The main items are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - First estimate
   * - Die
     - 3,470 x 1,390 um, 4.82 mm2, 2.5 to 1
   * - Tile
     - 845 x 765 um, core 841 x 761 um at 57.8%, four in a row on the
       south edge, 12 um channels
   * - West and east margins beside the tile row
     - about 27 um each
   * - SRAM strip
     - three rows of four, pins south, a 60 um pin channel under each row,
       about 46 um between macros in a row
   * - Rows 1 and 2 (south)
     - F0 to F7
   * - Row 3 (north)
     - A0 to A3, each above its tile
   * - West column, about 260 um
     - AXI4-Lite registers, feeder, sequencer
   * - East column, about 260 um
     - drain, interrupt

The sizes follow from these steps.

* Tile. 0.37 mm2 of cells at 58% needs a core of 0.638 mm2. A core of
  841 x 761 um holds 0.640 mm2 and gives 57.8%. A 2 um border on each side
  makes the tile 845 x 765 um.
* Width. Four tiles and three 12 um channels take 4 x 845 + 3 x 12 =
  3,416 um. The die is 3,470 um wide, which leaves about 27 um on each side
  for the feedthrough entry at ``u_tile0`` and exit at ``u_tile3`` on Metal2
  and Metal4.
* Strip. Four macros take 4 x 702.83 = 2,811 um. Between the 260 um west and
  east columns 3,470 - 520 = 2,950 um remain, which leaves three gaps of
  about 46 um per row.
* Height. The tiles and three rows of a 60 um channel and a 136.97 um macro
  take 765 + 3 x 196.97 = 1,356 um, which leaves about 34 um along the north
  edge in a 1,390 um die.
* Top area. The die less four tiles (2.586 mm2) and twelve macros
  (1.155 mm2) leaves 1.08 mm2 for 0.40 mm2 of top cells.

.. _recomputed-outline:

The first synthesis gave 27,026 cells for the tile with eight reuse
entries, of which 5,242 are flip-flops, and 541,400 um2 of placed cells
with scan. That filled 85.2% of the first tile core, and the clock tree
found no room, so the outline was recomputed (outline 2). Its top then
overflowed at global routing, because a 60 um pin channel 1 could not carry
the read returns, requests and feeder writes along the die. RTL freeze is
declared at commit ee1e2b4 with outline 3. The first full pass on outline
3 overflowed at global routing down the west margin beside u_tile0 and in
pin channel 2, so the margins and channel 2 were widened without an RTL
change (outline 4, Hesdin-BP Run Record: Top Routing Congestion). The
table below lists both with the estimate. After the freeze an RTL change
needs a reason from a report, a review or a failing test.

The BIST bus was changed after the freeze for such a reason. On outline 4
the top's whole sign-off run missed setup by 4.57 ns at the slow corner on
the combinational path from the BIST ports to the 24 BIST ports of the
SRAMs, which has half the period inside the block, and its first build
missed by 2.75 ns on the read-back from the bank registers to
``bist_dout`` (Hesdin-BP Run Record: Top Second Pass, sections 2 and 4).
The bus is now registered at the ports and the read-back has a register
for each column of banks, so that read data appears on ``bist_dout`` five
cycles after the read, against three before (Hesdin-BP Interface,
section 11).

The BIST read-back was changed again after the freeze for the same kind of
reason. The top's whole sign-off run on its third layout missed setup by
1.514 ns at the slow corner from ``select_bank_q[8]`` to
``column_q[0][7]`` (134 endpoints), on nets of 137 to 241 fF driven through
small buffers (Hesdin-BP Run Record: Top Third Pass, section 5). One select
register, and one copy of the select, port and read flag ahead of it, drove
the read-back logic of all four columns. In the third layout's placement
they stood in the middle of the die, and the column register of column 0
stood 640 to 1,420 um east of its banks. Each column of banks now has its
own copy of these registers, so its column register and select and read
flags can be placed beside it. The read latency of five cycles and the
ports are unchanged.

The placement follows from that. After global placement each column
register is moved into pin channel 2 beside its column, every bit under
the same bit of its three banks' read registers, with the column's select
registers beside it. The select copies and the 24 ``BIST_MEN`` registers
take inputs with half the period inside the block, so they stand beside
the BIST ports on the north edge and reach their columns and banks with a
whole cycle. On the fourth layout the ``BIST_MEN`` registers stood beside
their banks and missed setup from ``bist_en`` by 1.253 ns (Hesdin-BP Run
Record: Top Fourth Pass, section 5). After global routing every bank gets
a ``sg13g2_buf_4`` under its pins for each bit of the BIST bus, since a pin
in the middle of a bank is reached only along the channel below it, and
the trunks from the port registers to these repeaters are repaired on the
global routes.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Item
     - First estimate
     - Outline 3, at RTL freeze
     - Outline 4, in use
   * - Tile cell area
     - 0.37 mm2 after repair
     - 446,700 um2 synthesized with four reuse entries, 0.60 mm2 after
       scan, the tree and repair
     - as outline 3
   * - Tile
     - 845 x 765 um
     - 1,060 x 975 um, core 1,055.5 x 970.2 um
     - as outline 3
   * - Margins beside the tile row
     - none
     - 27 um
     - 40 um
   * - Pin channels 1, 2 and 3
     - 60 um each
     - 180, 120 and 120 um
     - 180, 136 and 120 um
   * - Die
     - 3,470 x 1,390 um, 4.82 mm2
     - 4,330 x 1,845 um, 7.99 mm2, 2.35 to 1
     - 4,356 x 1,860 um, 8.10 mm2, 2.34 to 1

The sizes follow from these steps.

* Tile. Synthesis with four reuse entries gives 446,700 um2 of cells with
  5,070 flip-flops. Scan flip-flops add about 15 um2 each (76,000 um2), and
  the tree and repair about 15% more, about 600,000 um2 in all. At 58% that
  needs a core of 1.03 mm2. The tile is made wider than tall, 1,060 x
  975 um with a 2 um border, so that the die keeps close to its 2.5 to 1
  outline with taller pin channels.
* Width. The tile pitch is the widest multiple of the 0.48 um track pitch
  within 1,060 + 12 um, 1,071.84 um, so each channel is 11.84 um. The row
  takes 3 x 1,071.84 + 1,060 = 4,275.5 um. The 81 west pins of u_tile0
  are driven from above the tile row, and their nets run down the west
  margin on Metal2 and Metal4. A 27 um margin held about 60 of them in
  global routing, and 40 um holds about 100, so the die is 4,275.5 + 2 x
  40 = 4,356 um wide.
* Height. The tile row, the channels of 180, 136 and 120 um and three
  136.97 um macro rows, each row snapped to the 3.78 um row grid, and a
  37 um north margin give 1,860 um. Channel 2 carries most of the BIST
  read-back, which gathers in the middle of the die, and at 120 um it
  overflowed at the edges of the third column.
* Strip. Each column of three banks is centred over a tile, which leaves
  gaps of 369 um between columns and 219 um logic columns at the west and
  east edges.

Channel 1 lies between the tiles and row 1. It holds the request FIFOs, the
arbiters, the DOUT registers of row 1 and the return buses. Channels 2 and
3 carry their row's write data, addresses and the BIST bus along the die.
Signals between the channels pass through the gaps between columns, where
Metal2 and Metal4 are free, because Metal5 runs horizontally and TopMetal1
carries the grid. The global router counts no vertical capacity over a
bank, and when a channel overflowed horizontally it sent the detoured nets
straight over the banks, so channels 2 and 3 were doubled.

The top's ports are placed as follows. The footprint stream and AXI4-Lite
use the west edge, and the drain stream and ``irq`` the east edge. The
clock, ``rst_n``, the BIST bus and the scan ports use the north edge, with
``clk`` and ``rst_n`` near its centre. A tile's view broadcast, command and
status pins run west to east, and every west pin has its east pin at the
same offset, so each tile-to-tile net runs straight across its channel. The
tile's read pins sit near the middle of its north edge.

Tiles route on Metal1 to Metal4, with their grid on Metal1 and Metal4 and
their supply pins on Metal4. The top routes up to Metal5, with its grid on
Metal5 and TopMetal1, and leaves TopMetal2 to the chip. The static IR drop
limit of 3% per rail is split into 1.5% in the tile and 1.5% in the top,
because the drops of the two levels add.

11.1 Fill
---------

The kit's density rules hold for a whole chip, and a hard macro is
delivered with its own fill, so that the chip's fill keeps out of it and
no shape that the block's owner did not time lands between its wires.
Each level fills the layers that it owns, in a fill stage after its last
ECO or diode pass and before its GDS (``make -C flow tile-fill`` and
``top-fill``). The fill is in the database, so the DEF and the GDS carry
it, and sign-off's DRC and LVS run on the GDS with it.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Layer
     - Tile
     - Top
   * - Activ, GatPoly
     - decap cells in runs of plain fill cells
     - decap cells in runs of plain fill cells of its own rows
   * - Metal1
     - the platform's shapes (the decaps carry most of it)
     - the platform's shapes outside the tiles and SRAMs
   * - Metal2, Metal3
     - rectangles of 1 to 5 um, 0.5 um from any shape
     - squares of 2 to 5 um, 1 um from any shape, outside the tiles and
       SRAMs
   * - Metal4
     - squares of 2 to 5 um, 1 um from any shape
     - as Metal2, outside the tiles and SRAMs
   * - Metal5
     - none: the top's
     - the platform's shapes, over the tiles and the SRAMs too
   * - TopMetal1
     - none: the top's
     - 5 x 10 um shapes between the supply straps
   * - TopMetal2
     - none: the chip's
     - none: the chip's

The reasons are these.

* Every site of a row holds a cell, and sign-off allows no device layer of
  fill over a cell, so Activ and GatPoly come from the kit's decap cells
  (``sg13g2_decap_8`` and ``sg13g2_decap_4``) in place of plain fill
  cells. A decap's Metal1 covers most of its area, so one is placed only
  where no Metal1 shape of the router (a pin access patch or a via's
  landing) lies within 0.3 um. The decaps also add supply capacitance;
  their leakage counts in the power figures.
* The tile's routing leaves gaps on Metal2 to Metal4 too narrow for the
  platform's 2 x 5 um shapes, which reach 15.8%, 22.0% and 30.2% of the
  tile there against the kit's 35%. Smaller shapes, within the kit's
  filler rules (1 to 5 um wide, at least 0.42 um from other metal), fill
  those gaps. The top's own area is routed more sparsely, and its open
  areas would be filled far above the tile's density by the same shapes,
  so it takes squares at 1 um.
* The tiles own Metal1 to Metal4 inside their outlines; the top routes
  Metal5 over them and owns it there. The SRAMs are the kit's macros and
  keep their own layers: no fill goes over them on Metal1 to Metal4, and
  none within 1 um of a tile's or SRAM's outline on the layers kept out.
  The kit's SRAM GDS holds metal on Metal1 to Metal4 only and its
  abstract obstructs no higher layer, so the top routes, straps and fills
  Metal5 over the SRAMs as over the tiles. With Metal5 fill over the
  SRAMs, build D's top reads 37.56% of the die on Metal5 and 29.72% to
  44.25% in its 800 um windows, against the kit's 35% and 25% (run record
  Clean Build D, section 12); kept out of the SRAMs, the fill of build C
  had left 34.23% and 22.0% to 24.2% over the bank rows.
* Fill keeps 0.6 um from each level's outline, half the platform's space
  between fill shapes, so that fill on the other side of the outline
  keeps the other half.
* TopMetal2 is the chip's layer over the macro, for its routing and fill.
  The kit's global density rule on TopMetal2, and for the tile its rules on
  Metal5 and TopMetal1, can be met only by the level that owns the layer,
  so each level is held to the kit's density rules on its own layers, in a
  run of its own (``make density-runs``).

12. Timing and Power Budgets
============================

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at
the slow and fast corners. The general targets are listed below.

===================================  ======================
Target                               Value
===================================  ======================
Clock uncertainty, setup and hold    225 ps and 50 ps
Skew across top and tiles            0.6 ns
Hold buffers                         under 8% of cell area
Tile utilization and channel width   58%, at most 12 um
Static IR drop per rail              1.5% tile, 1.5% top
Idle standard-cell power             at most 15% of full load
===================================  ======================

The external delays at the ports are listed below. Ports not listed (BIST
and scan) are budgeted at half the period on each side, except the tile's
scan ports. A tile's ``scan_out`` leaves its lockup latch at the falling
edge, so it keeps 40% of the period outside, and the next tile's
``scan_in`` takes the other 60%.

==========  ==============  ============
Ports       External delay  Clock
==========  ==============  ============
``fp_*``    3.0 ns          ``clk``
``dr_*``    3.4 ns          ``clk``
``axil_*``  7.5 ns          ``axil_clk``
``irq``     3.8 ns          ``clk``
==========  ==============  ============

The paths expected to be critical at the slow corner are budgeted below, each
within 7.5 ns less 0.225 ns of uncertainty and 5% OCV. The figures are first
estimates.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Budget
   * - SRAM clock to DOUT register
     - 5.5 ns of access, about 1.3 ns left for a short wire and setup
   * - DOUT register to the far tile (E3 to E4)
     - 4:1 mux and up to 3,000 um of buffered wire at about 0.55 ns/mm,
       about 4 ns
   * - Request FIFO to bank (E1 to E2)
     - up to 1,500 um, 4:1 arbiter, address mux and 0.5 ns SRAM setup, with
       the grant back in the same cycle, about 5.5 ns
   * - SRAM MEN setup
     - 0.32 to 0.45 ns
   * - Shared setup multiplier
     - two or more pipeline stages
   * - Footprint input
     - 3.0 ns outside, registered at the west edge
   * - Drain and interrupt outputs
     - registered, with about 2.3 ns of clock latency
   * - Tile feedthroughs
     - register to register across a 12 um channel, with hold margin for
       root-gate skew (hold cells about 1.2% of the tile's area)
   * - SRAM input hold
     - delay cells on every SRAM input (section 10)
   * - Read return pins
     - near the middle of the tile's north edge, so the longest return stays
       under 3,000 um

12.1 Fill and Timing
--------------------

Sign-off extracts each level with OpenRCX from its database and leaves
the metal fill out: on the tile, the extraction of the filled database and
of the same database with every fill shape removed gave the same SPEF
(Hesdin-BP Run Record: Fill Stage, section 4.4). Sign-off's timing is
therefore timing without fill, and the fill's effect is bounded apart.

The bound is the capacitance from each net to the fill shapes as if every
shape were tied to ground. A fill shape f near a wire w floats: its
coupling C_wf to the wire is in series with its coupling C_fr to
everything else, so it adds C_wf C_fr / (C_wf + C_fr), less than C_wf,
which is what a grounded shape adds. The fill rules fix where a shape may
lie: at least 0.5 um (the tile's Metal2 and Metal3), 1 um (the tile's
Metal4, the top's Metal1 to Metal5) or 3.1 um (TopMetal1) beside any other
shape on its layer, and anywhere above or below wires of the layers next
to it. Per micrometre of a minimum-width wire (0.2 um) with grounded fill
over all of it on both neighbouring layers, the technology LEF's
dielectric (a relative permittivity of about 3.9 from its area
capacitances and heights) and the 0.55 um between Metal2 to Metal5 give
about 0.013 fF of plate capacitance each side, besides the fringe. Rather
than sum such terms by hand, the bound is extracted: ``make fill-timing``
turns every fill shape of a copy of each final database into a ground
wire, extracts it with sign-off's own extraction and times it with
sign-off's own checks in every mode and corner. The fill is covered where
that timing passes: setup at the slow corner and hold at the fast corner
with every fill shape grounded. On the tile it passes with setup +0.136 ns
and hold +0.032 ns, against +0.269 ns and +0.031 ns without fill (run
record Fill Stage, sections 4.4 and 5), and on build C's tile with setup
+0.136 ns and hold +0.056 ns, and on build D's tile, whose fill keeps off
the port pins, with setup +0.136 ns and hold +0.032 ns. On build D's
top it misses, so the top's fill is not covered: setup -0.0309 ns at the
slow corner in func and capture on six endpoints from
``u_bist_access.bist_active`` (+0.0573 ns without fill), and a slew of
2.603 ns against 2.507 ns at ``place7877/A``; hold passes with +0.026 ns
(Hesdin-BP Run Record: Clean Build D, section 12).
