.. ============================================================================
.. correction_gate.rst
.. Clock gates of the correction, search control and nv_row
.. ============================================================================

================================================
Clock Gates of the Correction and Search Control
================================================

1 Change
========

The correction's registers sit behind three work gates (``u_control``,
``u_bounds`` and ``u_recost``), whose enable is ``load_valid`` or a state other
than idle. The load capture, the nine chosen vectors, the four mode sums and
the result register have gates of their own, on the accepted load, the stage 3
tag, the settled tag and ``finish``. ``load_ready`` and the arrival registers
stay on the free-running clock. Search control gates its configuration copy,
group and candidate-row counters, group-end registers and neighbour entries,
and nv_row gates its two pending entries, the fv count and both halves of
MB_COUNT. The RTL is commit 7ccda3a.

2 Bench figures
===============

The locked bench was run in Verilator before and after the change. All eleven
runs printed ``BENCH PASS`` both times, with the figures in the table below.

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
``cycles_per_mb`` (workload)       979         979
``correction_latency``, each run   14          14
=================================  ==========  ==========

The workload run also passed in the four-state simulator with the gated RTL,
with the same figures. The bench with the check of register-file reads
(``make bench-lite-clock``) passed all eleven runs, and sign-off's design and
bench groups passed::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 32 s
    figures: bench_cycles_per_mb=979 bench_correction_latency=14

3 Gate bench and its bad inputs
===============================

``make unit-correction_gate`` checks every gate of the correction at every
edge and compares each result with the correction's vectors. It passed in the
four-state simulator and in Verilator::

    correction gates: 40807 edges checked, 2077 results
    FIGURE correction_latency 14
    BENCH PASS

The two patches in ``tests/cases/correction_gate/`` are its bad inputs. Each is
applied to a copy of the tree and the bench is run there::

    git archive HEAD | tar -x -C COPY
    patch -d COPY -p1 < tests/cases/correction_gate/enable_always_open.patch
    make -C COPY unit-correction_gate UNIT_DIR=unit

With the enable tied high the bench fails on the first idle edge::

    ERROR reset cycle 3: work gates 111, expected closed (load_valid 0, held 0)
    BENCH FAIL correction_gate: 234 errors

With the gates opened on the final-vector transfer, the first macroblock after
reset is accepted by ``load_ready`` but never leaves idle, as the plan review
predicted::

    ERROR reset cycle 6: work gates 000, expected open (load_valid 1, held 0)
    BENCH FAIL reset: no result for case 0

4 Position counters
===================

With the position counters of search control (``number_q``, ``strip_q``,
``column_q``, ``row_q``, ``frame_q``) behind gates on the load handshake, the
workload run failed in Verilator and passed in the four-state simulator::

    BENCH FAIL checker: result 0 mismatch
      got      mode 3 ... cost 8548 mb (0,0) frame 0
      expected mode 3 ... cost 8828 mb (0,0) frame 0 at 7995000
    correction of result 1 took 975 cycles

The logic is the same as with the multiplexer, so the cause is the order in
which Verilator evaluates registers behind a gate against the registers that
read them in the same step. In the generated model the sequential logic that
forms a gate's enable is evaluated in the active region with the clock logic.
The gates were bisected on the workload run, as the table below shows.

=====================================================  ==========
Search control                                         Workload
=====================================================  ==========
release 2.0 search control, other units gated          pass
configuration and position gates only                  FAIL
configuration gate only                                pass
every gate but the position counters (commit 7ccda3a)  pass
=====================================================  ==========

The position counters therefore keep their multiplexer. They change once per
macroblock, so the power left on them is small.

5 Not run
=========

The gated RTL was not synthesized, and no netlist simulation, equivalence
check or power run was made. The cause of the ordering in Verilator was not
reduced to a small case.
