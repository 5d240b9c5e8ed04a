=====================
Bench in the CI Trial
=====================

1. Run
======

The CI script ran on a clean checkout of commit af8a54a with an empty HOME.
Its sign-off step was ``signoff run signoff/hesdin_bp.toml --only
lock,design,bench``, with all eleven bench runs on the RTL of both levels.

2. Result
=========

The bench check took 192 s including the build, and the eleven runs took
5.6 s of simulation. The workload run passed beat for beat against the model
and printed the figures below.

.. code-block:: text

   FIGURE update_rate 3.132
   FIGURE cycles 10462
   FIGURE drain_cycles 512
   OPEN  bench        13 of 15 items passed, 192 s
           fail run/test=resets: BENCH FAIL (10 errors)
           fail run/test=bist: BENCH FAIL (77 errors) ... SRAM 0 port B
           address 0x00 read 0x00000000, expected 0x0100ff01 (one cycle
           later 0x0100ff01)

3. Diagnosis
============

The read-bound assertion of the first integration did not fire. The
assertion of that run was an earlier form whose contention condition took
the FIFO head of port 0 for every port, and the committed form computes it
for each port.

* bist. Every mismatch shows the expected value one cycle later. The
  read-back was changed to a 3-cycle path, registered beside each bank,
  because the 2-cycle path missed 7.5 ns by 2.66 ns after placement. The
  bench still samples at two cycles.
* resets. The ten errors all come at the first ``axil_clk`` edge after
  ``axil_rst_n`` falls, where the bench's reset checker still applies its
  rule for the cycles after a release.

Both faults are in the bench's expectations, and both stand in
signoff/pending until the bench is corrected. Throughput is 3.132 updates per
cycle against the goal of 2.5. A tile spends about 362 cycles on a view, and
the feeder waits about 74 cycles every other view for a half to be freed.

4. Not run
==========

Mutants, coverage and gate-level simulation were not run. Mutants join CI
with the first landing whose bench passes.

5. Bench and Mutants after the Bench Fix
========================================

The bench of commit 390ac94 expects the 3-cycle BIST read-back and keeps its
reset checker's window to the cycles after a release. The command was
``signoff run signoff/hesdin_bp.toml --only lock,design,bench,mutants``.
All eleven runs passed, with the same figures as above.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 403 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved
           equivalent, 3 set aside)

The survivors of the default draw are a stuck BIST read flag, a bit of a
FIFO's bank field, tile 3's done flag stuck at 1, an odd-row pending slot,
the drain's and an arbiter's flags left without reset, tile 3's accumulate
busy bit, a low bit of P01 in tile 1, and two faults in a read port's
accounting and replacement. The control draw met its bar. Each survivor
needs a better test, and the item stands in signoff/pending.
