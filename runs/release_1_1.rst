.. ============================================================================
.. release_1_1.rst
.. Release 1.1 of the leros_ime block
.. ============================================================================

=============
Release 1.1
=============

1. Run
======

Release 1.1 is commit d8a34c1. Its layout is that of run 24, the ECO of the
frame number and layout revision on the routed database of release 1.0
(record Release 1.1 ECO). The commit was cloned into a folder of its own,
beside the locked limits, and built there from an empty build folder with
the commands below, one after the other. Their times are given in the table
below.

=========================================================  ===============
Command                                                    Time
=========================================================  ===============
``make signoff`` (base, ECO to GDS, sign-off, own checks)  36 min 20 s
of which the release 1.0 base, from its own commit         about 8.5 min
of which the ECO stages to the GDS                         about 4.5 min
``signoff run signoff/leros_ime.toml --release``           19 min 1 s
(its own output folder, ``build/signoff/release``)
``make views``                                             38 s
=========================================================  ===============

The rebuilt base came out identical to run 21 (same final DEF), and the
final DEF identical to run 24's in the working copy. The GDS differs from run
24's only in the time stamps of its records. The machine ran the full DRC
decks and CI at the same time, so the times are upper bounds.

CI (``.ci/run``, with an empty home folder) ran on a clean clone of commit
0a88d5c, which differs from the release only in records and in the paths of
the stricter antenna target, and passed all ten steps in 618 s.

2. Sign-off
===========

Both sign-off runs passed, with the lock check and the ``[frozen]`` check
judged. The last lines of ``make signoff`` and of the release run were::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 509 s
            note: clock_tree: frozen.except allows 16 changes
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_mb=979 bench_correction_latency=14 synth_cells=47670 die_area_um2=4.4553e+06 core_area_um2=4.2825e+06 cell_area_um2=1.0674e+06 wire_length_um=4.2231e+06 power_mw=130.47 period_ns=7.5 setup_slack_ns=0.25502 hold_slack_ns=0.11249 timed_endpoints=60677 exceptions=12 excepted_endpoints=806 max_delays_ns=7.5
    SIGNOFF PASS leros_ime: 31 passed; not applicable: rebuilt, levels, faults
    reset_noise: PASS 2168 nets, worst net1649 at 0.277 of the supply, limit 0.300
    router_violations: PASS no markers
    OWN CHECKS PASS

    PASS  drc          3 of 3 items passed, 1013 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leros_ime: 31 passed; not applicable: rebuilt, levels, faults

3. Figures
==========

The release figures are given in the table below against those of release
1.0.

==============================  ======================  ======================
Figure                          Release 1.0             Release 1.1
==============================  ======================  ======================
Setup, worst, slow corner       +0.254 ns               +0.255 ns
Hold, worst, fast corner        +0.112 ns               +0.112 ns
Power of the peak workload      130.3 mW                130.5 mW
IR drop at peak                 VDD 1.02%, VSS 0.99%    VDD 1.02%, VSS 0.99%
Supply EM, rows and bound       54.0%, 47.4%            54.0%, 47.3%
Tap current at 1.25 times peak  16.7 to 31.0 mA         16.7 to 31.0 mA
Clock trunks                    320 of 320, 0 faults    320 of 320, 0 faults
Reset crosstalk, worst          0.394 (over 0.30)       0.277
Cells synthesized               47,409                  47,670
Cell area, sign-off             1,064,608 um2           1,067,372 um2
Die                             2,697.12 x 1,651.86 um  unchanged
Frozen check                    not applicable          179 cells added, none
                                                        moved, resized or
                                                        removed, 453 nets
                                                        routed again
==============================  ======================  ======================

The synthesized count of release 1.1 is that of its own netlist, which the
layout is proved equal to. The layout keeps the netlist of release 1.0 with
the patch added.

4. Views
========

``make views`` took every report with its verdict line::

    supply_em.txt: supply_em: PASS every supply wire and via within 60% at 1.25 times peak, on the file's rows and on the bound
    ir_drop.txt: ir: PASS VDD 1.022%, VSS 0.990%, limit 1.6% at the workload's power (2% at 1.25 times)
    scan_shift.txt: SCAN SHIFT PASS
    mbist.txt: MBIST CHECK PASS
    sdc_slack: PASS func, mbist, shift: every group within 1 ps, with the same timed ends
    crosstalk.txt: reset_noise: PASS 2168 nets, worst net1649 at 0.277 of the supply, limit 0.300
    reset_netlist_core_first.txt: XCHECK PASS core_first
    reset_netlist_lite_first.txt: XCHECK PASS lite_first

5. Full decks
=============

The kit's extra DRC rules and the stricter antenna deck were run once on the
release layout, outside ``make signoff`` (record Full DRC Decks on the
Release Layout, section 5). They found no marker. The density rules fail,
because the block carries no fill, and stand in ``signoff/pending`` for the
full-deck configuration.

6. Not run
==========

The full decks were not run again after their pending rows were added. A
``--release`` run of the signed-off configuration with those rows in place,
on the working copy at commit 6583457 with the layout of run 24, passed with
31 checks in 19 min 44 s, so the rows of the full-deck configuration leave
the release bars of the block's own configuration as they were. The
written constraints were compared with the block's own only with all three
corners loaded. Nothing of the release was run at the chip level.
