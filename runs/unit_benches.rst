.. ============================================================================
.. unit_benches.rst
.. Unit benches in CI and the final-vector count after a core reset
.. ============================================================================

==========================================
Unit Benches and the Reset of the fv Count
==========================================

1 Unit benches
==============

The five benches of ``tb/unit/`` had been run by hand, and two of them ended
with their own words (``correction unit test PASS``, ``SMOKE PASS``). Both now
end with ``BENCH PASS`` or a ``BENCH FAIL`` line, as the top-level bench does,
so one verdict rule reads every run. ``make unit`` runs the correction unit
bench on ``tests/cases/unit_correction``, the register file, clock and reset,
and TAP and MBIST benches, and the engine smoke bench once on every generated
case. It prints one line for each run, goes on after a failure and fails if
any run failed. CI runs it after the case check.

The runs were made in the four-state simulator on the release 1.1 RTL of the
tree and on a copy of release 1.0 (commit 1af0b33) with the same bench
changes. Both gave a pass on every run, in 16 s and 9 s of wall time::

    correction pass FIGURE correction_latency 14
    infra_axil_regs pass
    infra_clock_reset pass
    infra_tap_mbist pass
    engine_smoke-frame_wrap pass FIGURE correction_latency 0
    engine_smoke-frames pass FIGURE cycles_per_mb 989 FIGURE correction_latency 14
    ...

The benches and cases of release 1.1 fail on the release 1.0 RTL. The table
below gives what each run reported there. These lines belong to the release
1.1 change and go with it.

=======================  =============================================================
Run                      Result on the release 1.0 RTL
=======================  =============================================================
correction               no build: ``correction has no port load_frame``
infra_axil_regs          every PARAMS read gave ``00001008``, expected ``00011008``
engine_smoke, frames,    results of frames after the first differ in bits [123:116]
predictors and widths
the other runs           pass
=======================  =============================================================

2 Final-vector count after a core reset
=======================================

A core that kept its ``fv`` count through a core reset was caught only by the
watchdog. The patch ``tests/cases/core_reset/fv_count_kept.patch`` takes
``fv_count`` out of the reset of ``nv_row``. With it the search of macroblock
(1, 0) after the reset waits for transfers that the count believes are still
missing, and the core_reset run stopped with::

    BENCH FAIL watchdog: no progress for 20000 cycles at 324754000

The core_reset run now holds the row-end transfer of the first row after the
reset (transfer 2 of the small case) for 2,500 cycles. The first result of
row 1 needs only transfers 0 and 1, so it must arrive while transfer 2 is
held. On the correct RTL it arrived 982 cycles after the last result of
row 0. On the patched copy the run fails when the held transfer is taken and
ends at once::

    BENCH FAIL core_reset: no result of row 1 after the core reset when row-end transfer 2 was taken, 2502 cycles after the last result of row 0 at 193459000
    BENCH FAIL core_reset: 1 errors

The results of the core_reset run before and after the change are given in the
table below. Verilator and the four-state simulator (run with registers
starting at 0, as the patched count has no reset) gave the same lines.

===========================  ===========================  ==================================
RTL                          Before                       After
===========================  ===========================  ==================================
release 1.1                  pass, 26,281 cycles          pass, 27,817 cycles
release 1.1 with the patch   watchdog                     BENCH FAIL core_reset, as above
release 1.0                  pass, 10,619 cycles          pass, 12,153 cycles
release 1.0 with the patch   watchdog                     BENCH FAIL core_reset (at 75979000)
===========================  ===========================  ==================================

The sign-off bench group passed on both trees. Its runs took 7.7 s together
on release 1.1 (eleven runs) and 4.4 s on release 1.0 (ten runs).

3 What was not run
==================

The unit benches ran in the four-state simulator only, not in Verilator. The
new check was run on the RTL alone, not on a netlist. The held transfer
shows only a core that waits. The count has 10 bits, so a kept count just
below a multiple of 1,024 would let the search run ahead instead, which only
the result compare can show, and a kept multiple of 1,024 does no harm.
