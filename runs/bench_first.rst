==============================
First Integration of the Bench
==============================

1. Run
======

The command was ``signoff run signoff/hesdin_bp.toml --only design,bench``
with the full RTL of both levels and the top-level bench, with the workload
run alone.

2. Result
=========

The run failed in the workload run, and the design check failed because the
top's flow configuration did not exist yet. The tool printed the lines below.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail files: 1 named files do not exist: flow/hesdin_bp/config.mk
   FAIL  bench        0 of 1 items passed, 1286 s
           fail run/test=workload: %Error: read_crossbar.sv:182: Assertion
           failed in hesdin_bp_tb.dut.u_read_crossbar.g_bound[1].
           read_return_within_four_cycles

The 32 views were accepted, and the read-bound assertion fired at 2,996 ns,
before the first view was finished.

3. Diagnosis
============

Two faults were found.

* The read-bound assertion fires in the first view. Either a read that met
  no contention returned later than four cycles, or the assertion's
  condition for an uncontended read is wrong. The diagnosis is in progress
  and the item stands in signoff/pending.
* The bench took 1,286 s, of which the run itself took about 7 s. The C++
  compiler spent the rest on one function of 267,001 lines, the bench's main
  initial process, because Verilator inlines every task at each of its call
  sites. The bench must be restructured so that its build takes minutes.

The figure ``update_rate`` was not printed, because the run stopped early.
