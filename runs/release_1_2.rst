.. ============================================================================
.. release_1_2.rst
.. Release 1.2 of the leros_ime block
.. ============================================================================

=============
Release 1.2
=============

1. Run
======

Release 1.2 is commit ae93dc7. Its layout is that of run 26: the release 1.0
database that the tree rebuilds, with the release 1.1 change patched in from
the patched copy of the sources, the cells without a load removed, the
supply straps at the trunk ends widened and the trunk vias given a second
cut. The commit was cloned into a folder of its own, beside the locked
limits, and built there from an empty build folder with the commands below,
one after the other. Their times are given in the table below.

=================================================================  ===============
Command                                                            Time
=================================================================  ===============
``make signoff`` (both layouts to GDS, both sign-off runs, the     58 min 41 s
own checks on both layouts)
of which the release 1.0 layout to its GDS                         about 12 min
of which the ECO, from synthesis of the copy to its GDS            about 14 min
``signoff run signoff/leros_ime_eco.toml --release``               25 min 24 s
(its own output folder, ``build/signoff/release_eco``)
``make views``                                                     17 min 23 s
=================================================================  ===============

The release 1.0 layout came out with run 21's final DEF, and the ECO with
run 26's, which had been built and signed off with ``--record`` in the
working copy (sha256 ``f0c6d5a0...`` and ``b0236119...``). The machine ran
the full DRC decks and CI at the same time, so the times are upper bounds.
``make signoff`` ended with exit status 2, because the own checks miss the
items listed in ``signoff/pending`` (section 3).

CI (``.ci/run``, with an empty home folder) ran on a clean clone of commit
ae93dc7 and passed all 14 steps in 557 s.

2. Sign-off
===========

Both configurations gave SIGNOFF PASS, and so did the release run of the
ECO configuration. The lines of ``make signoff`` and of the release run
were::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leros_ime: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 538 s
            note: placement: frozen.except allows 7 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leros_ime_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1508 s
    SIGNOFF PASS leros_ime_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's goals held cells added at 181 (at most 200), removed at 7 (at most
7), resized and moved at 0, and nets routed again at 763 (at most 800).

3. Own checks
=============

The own checks on the released layout passed except the clock rule check.
On the release 1.0 layout three failed. The verdict lines of the failing
checks were::

    ECO layout
    clock_ndr: FAIL ... and 286 more
    OWN CHECKS FAIL: check-clock-ndr

    release 1.0 layout
    rail_em: FAIL VSS Metal5 at 73.6% of its limit with the macro ports joined, over 60%
    reset_noise: FAIL net net886 at 0.394 of the supply, over 0.300
    OWN CHECKS FAIL: check-rail-em check-clock-ndr check-reset-noise

The clock rule check fails on 299 single-cut trunk vias, one pair of trunks
at 0.440 um and the pin access of two nets (record Trunk Rule after the ECO).
The release 1.0 layout is frozen and cannot change, and the ECO settles its
crosstalk and rail EM misses. Every miss stands in ``signoff/pending`` with
its figure and cause. Every other own check passed on both layouts: supply
EM, the six-tap feed, utilization, clock timing, the router's DRC, cells
without a load, scan shift, MBIST and the four-state reset.

``make views`` built every view and report. ``make views-check`` was run
after it. Its constraint check passed on all 102 port figures, and its model
check failed on 27 of 36 rows: the stream, final-vector, result and scan
groups lie within 13.5 ps of sign-off, the AXI4-Lite ports have no usable
arc and the TAP group compares different paths (record Hand-off Views, One
Corner a Time).

4. Figures
==========

The release figures are given in the table below against those of release
1.1.

==============================  ==========================  ==========================
Figure                          Release 1.1 (run 24)        Release 1.2 (run 26)
==============================  ==========================  ==========================
Setup, worst, slow corner       +0.255 ns                   +0.255 ns
Hold, worst, fast corner        +0.112 ns                   +0.112 ns
Power of the peak workload      130.5 mW                    130.5 mW
IR drop at peak                 VDD 1.02%, VSS 0.99%        VDD 1.01%, VSS 0.98%
Supply EM, IR run's rows        54.0% (Metal5)              45.0% (Metal1)
Supply EM, stack bound          47.3% (Metal1)              52.2% (Via4 macro hookup)
Rail EM, solved, both models    not computed                47.9% (Metal5 strap, VSS)
Tap current at 1.25 times peak  16.7 to 31.0 mA (IR run)    15.1 to 34.9 mA (solved)
Trunk layer changes, one cut    3,122 of 3,136              299 of 2,832
Reset crosstalk, worst          0.277                       0.277
Cells without a load            7                           0
Cells synthesized               47,670                      47,670
Cell area, sign-off             1,067,372 um2               1,067,280 um2
Frozen check                    179 added, 0 removed, 453   181 added, 7 removed, 763
                                nets rerouted               nets rerouted
==============================  ==========================  ==========================

5. Not run
==========

The stricter antenna deck was not run on run 26. The full DRC decks were run
on run 26 in the working copy, not in the release clone, on the same final
DEF (record Full DRC Decks on the Release Layout, section 6). The timing
models were not timed in a chip context beyond the model check.
