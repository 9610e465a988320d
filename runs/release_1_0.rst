.. ============================================================================
.. release_1_0.rst
.. Release 1.0 of the leros_ime block
.. ============================================================================

=============
Release 1.0
=============

1. Run
======

Release 1.0 is commit 1af0b33, tagged ``v1.0``. Its layout is that of run 21.
The commit was cloned into a folder of its own, outside the working copy, and
built there from an empty build folder with the commands below, one after
the other. Their times are given in the table below.

=========================================================  ===============
Command                                                    Time
=========================================================  ===============
``make signoff`` (flow to GDS, sign-off, own checks)       26 min 8 s
of which the flow from synthesis to the GDS                7 min 52 s
``signoff run signoff/leros_ime.toml --release``           17 min 58 s
(its own output folder, ``build/signoff/release``)
``make views``                                             46 s
=========================================================  ===============

The final DEF came out identical to run 21's in the working copy, and the
sign-off figures equal the recorded ones. CI (``.ci/run``, with an empty
home folder) ran on another clean clone of the same commit at the same time
and passed all eight steps in 263 s.

2. Sign-off
===========

Both sign-off runs passed. The last lines of ``make signoff`` and of the
release run were::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=979 bench_correction_latency=14 synth_cells=47409 die_area_um2=4.4553e+06 core_area_um2=4.2825e+06 cell_area_um2=1.0646e+06 wire_length_um=4.1855e+06 power_mw=130.33 period_ns=7.5 setup_slack_ns=0.25448 hold_slack_ns=0.11249 timed_endpoints=60517 exceptions=12 excepted_endpoints=806 max_delays_ns=7.5
    SIGNOFF PASS leros_ime: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    OWN CHECKS PASS

    PASS  drc          3 of 3 items passed, 1068 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leros_ime: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in the clone, because no locked limits
stand beside it. In the working copy it passed (run 21), so the committed
limits equal the locked ones.

3. Figures
==========

The release figures are given in the table below.

==============================  =================================================
Figure                          Release 1.0
==============================  =================================================
Setup, worst, slow corner       +0.254 ns
Hold, worst, fast corner        +0.112 ns
Power of the peak workload      130.3 mW (typical corner)
IR drop                         VDD 1.02%, VSS 0.99% at peak (1.28%, 1.24% at
                                1.25 times)
Supply EM at 1.25 times peak    54.0% on the file's rows, 47.4% on the bound
Tap current at 1.25 times peak  16.7 to 31.0 mA
Clock trunks                    320 of 320 on the rule, 0 drawn faults
Cells                           47,409 synthesized, 1,064,608 um2 final
Die                             2,697.12 x 1,651.86 um (4,455,265 um2)
==============================  =================================================

4. Views
========

``make views`` took every report with its verdict line::

    supply_em.txt: supply_em: PASS every supply wire and via within 60% at 1.25 times peak, on the file's rows and on the bound
    ir_drop.txt: ir: PASS VDD 1.021%, VSS 0.989%, limit 1.6% at the workload's power (2% at 1.25 times)
    scan_shift.txt: SCAN SHIFT PASS
    mbist.txt: MBIST CHECK PASS
    sdc_slack: PASS func, mbist, shift: every group within 1 ps, with the same timed ends
    reset_netlist_core_first.txt: XCHECK PASS core_first
    reset_netlist_lite_first.txt: XCHECK PASS lite_first

5. Not run
==========

The kit's extra DRC rules and its density rules were not run, and the
stricter antenna deck was last run on run 12. The block carries no fill. The
written constraints were compared with the block's own only with all three
corners loaded. Nothing of the release was run at the chip level.
