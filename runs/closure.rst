.. ============================================================================
.. closure.rst
.. Closure run of the leros_ime layout
.. ============================================================================

=============
Closure Run
=============

1. Run
======

Run 21 is the layout of the closure. It adds to run 12 the outline bound of
the locked limits, one supply pin a rail with six ports, the trunk ECO that
holds the clock trunks to their rule as drawn, and a second limit repair after
hold repair in each timing round (run record Trunk Rule after the ECO,
sections 7 and 8). The RTL is unchanged.

Run 21 was built in the project's build folder in steps, each stage again
from the one that the last fix changed (the last step, from detailed routing
on, took 7 minutes 20 seconds on four threads). Sign-off then ran with
``--record`` and eight jobs in 20 minutes 24 seconds, and the own checks
(``make own-checks``) followed on the same layout. The same layout was rebuilt
from an empty build folder in a clean checkout for release 1.0, and its final
DEF came out identical (run record Release 1.0). Run 13, the layout of run 12 with the new supply pins alone,
had given SIGNOFF PASS with 30 checks before, so the pin change was judged by
sign-off's LVS and stream on its own.

2. Sign-off
===========

The summary lines of sign-off were::

    PASS  slack        63 of 63 items passed, 236 s
    PASS  clocks       30 of 30 items passed, 479 s
    PASS  electrical   28 of 28 items passed, 233 s
    PASS  lvs          10 of 10 items passed, 880 s
    PASS  ir           2 of 2 items passed, 940 s
    PASS  routing      6 of 6 items passed, 953 s
    PASS  drc          3 of 3 items passed, 1212 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_cycles_per_mb=979 bench_correction_latency=14 synth_cells=47409 die_area_um2=4.4553e+06 core_area_um2=4.2825e+06 cell_area_um2=1.0646e+06 wire_length_um=4.1855e+06 power_mw=130.33 period_ns=7.5 setup_slack_ns=0.25448 hold_slack_ns=0.11249 timed_endpoints=60517 exceptions=12 excepted_endpoints=806 max_delays_ns=7.5
    SIGNOFF PASS leros_ime: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote the figures to ``runs/signoff.csv`` and so compared
nothing in this run. The outline goal passed at 4,455,265 um2 against the
bound of 4,500,000 um2.

3. Figures
==========

The main figures of run 12 and run 21 are compared in the table below.

==============================  ===================  ===================
Figure                          Run 12               Run 21
==============================  ===================  ===================
Setup, func, slow               +0.273 ns            +0.254 ns
Hold, fast                      +0.112 ns            +0.112 ns
Power of the workload           130.1 mW             130.3 mW
IR drop, VDD and VSS            1.02%, 0.99%         1.02%, 0.99%
Supply EM, file's rows          53.8% (Metal5)       54.0% (Metal5)
Supply EM, bound                not computed         47.4% (Metal1)
Clock trunk nets on the rule    320 of 320           320 of 320
Drawn trunk faults              48                   0
Cell area, final                1,053,825 um2        1,064,608 um2
Wire length                     4.18 m               4.19 m
Supply pins                     three a rail         one a rail
==============================  ===================  ===================

4. Own checks
=============

Every own check passed on the final layout and netlist of run 21::

    supply_em: PASS every supply wire and via within 60% at 1.25 times peak, on the file's rows and on the bound
    tap_feed: PASS VDD, VSS each fed at 6 TopMetal1 taps on full-height trunks
    clock_ndr: PASS 320 trunk nets on clock_trunk, 1160 leaf nets on the default rule, 12019 drawn trunk shapes at double width and spacing
    utilization: PASS start 54.4% (target 53%)
    clock_timing: PASS measured
    SCAN SHIFT PASS
    MBIST CHECK PASS
    XCHECK PASS

5. Not run
==========

The kit's extra DRC rules and its density rules were not run on run 21. The
stricter antenna deck was not run again after run 12. The ``--release`` run
of this layout is recorded with release 1.0.
