.. ============================================================================
.. release_2_2.rst
.. Release 2.2 of the leros_ime block, the ECO-ready base
.. ============================================================================

=============
Release 2.2
=============

1. Run
======

Release 2.2 is commit c66bbeb. Its layout is that of run 50 (record Full
Passes of Release 2.2): the function, ports, clocks and budgets of release
2.1 with the spare cells and revision cells of the Leros-IME Specification,
sections 18.3 and 18.4, and layout revision 4, built from RTL at 6.667 ns on
release 2.1's outline, pins and taps. Two clean clones were made beside the
locked limits, each in a folder of its own with an empty build folder.

In the first, ``make gds`` ran at commit 76170bd, before the revision pairs
were fixed, and again at commit 8afdbf1, whose flow settings differ, so that
every stage was built anew over the first build. The clone was then moved
forward to commit c66bbeb, which changes no input of the build, and
``make signoff`` found the GDS up to date. The release run, the views, the
full decks and the stricter antenna deck ran in that clone after it. In the
second clone ``make signoff`` ran at commit c66bbeb from an empty build
folder, so it built the layout from the checkout alone. Their times are
given in the table below. Several of them shared the machine.

=================================================================  ===============
Command                                                            Time
=================================================================  ===============
``make gds`` (first clone, commit 8afdbf1)                         16 min 24 s
``make signoff`` (first clone, commit c66bbeb: the sign-off run    22 min 11 s
and the own checks on that GDS)
``make signoff`` (second clone, commit c66bbeb, empty build        39 min 21 s
folder: the layout, the sign-off run and the own checks)
``signoff run signoff/leros_ime.toml --release``                   18 min 39 s
(first clone, its own output folder, ``build/signoff/release``)
``make views``, ``make views-check``                               14 min 24 s, 5 s
``make full-drc``                                                  30 min 57 s
``make strict-antenna``                                            14 min 13 s
=================================================================  ===============

The final DEF of every build equals run 50's (sha256 ``7b02c5334513...``),
which had been built in the working copy and signed off there with
``--record``. The GDS files have the same size and differ in 1,602 bytes,
the date stamps of their records. ``make signoff`` ended with exit status 0
and OWN CHECKS OPEN, because the own checks miss only the four clock rule
rows listed in ``signoff/pending`` (section 3).

CI (``.ci/run``, with an empty home folder) ran on clean clones of commit
2c8ed41, which adds the full decks' figures to the release commit, and of
commit 00be95f, which adds the own check of the revision pairs and its CI
step. It passed all 22 steps in 12 min 34 s and all 23 in 11 min 56 s.

The bench inputs are those of release 2.1. The sha256 of the sorted list of
each run's case files, ``sha256sum`` of every file in the folder, is the
same at commit 8cfc4c2 and at commit c66bbeb, as given in the table below
(first 16 digits).

==============  ==================
Case folder     sha256 of the list
==============  ==================
workload        9b2413db8c61378b
widths          c309b9422d757c47
wide            298a730fbf113797
predictors      811421d5bf30d99d
frames          3449acaa3181c3a6
frame_wrap      ae9e016964747e17
small           542e6f99d9334ae4
==============  ==================

The locked bench is unchanged, and its runs carry ``+period_ns=6.667
+layout_revision=4``. The other folders under ``tests/cases/`` that changed
since release 2.1 hold bad inputs of the own checks and the metal ECO's
cases, which no bench run reads.

2. Sign-off
===========

``make signoff`` in the first clone gave SIGNOFF PASS, with the lock
judged. Its lines were::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  placement    3 of 3 items passed, 53 s
    PASS  bench        15 of 15 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 86 s
    PASS  crossings    11 of 11 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  grid         7 of 7 items passed, 189 s
    PASS  macros       7 of 7 items passed, 315 s
    PASS  electrical   28 of 28 items passed, 322 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  corners      15 of 15 items passed, 326 s
    PASS  slack        63 of 63 items passed, 326 s
    PASS  routing      6 of 6 items passed, 598 s
    PASS  drc          3 of 3 items passed, 714 s
    PASS  power        3 of 3 items passed, 728 s
    PASS  rtl          7 of 7 items passed, 737 s
    PASS  constrained  26 of 26 items passed, 746 s
    PASS  exceptions   3 of 3 items passed, 746 s
    PASS  clocks       30 of 30 items passed, 747 s
    PASS  sdc          33 of 33 items passed, 748 s
    PASS  lvs          10 of 10 items passed, 752 s
    PASS  ir           2 of 2 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 1046 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      22 of 22 items passed, 1052 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leros_ime: 30 passed; not applicable: frozen, rebuilt, levels, faults

With the second bench the mutants check caught 30 of 30 and 20 of 20; the
locked bench alone catches 27 and 16, over the bars of 26 and 14. The goals
include the power goal of at most 130 mW, against 107.9 mW.

The release run, in its own output folder, applied the release bars with the
lock judged and gave SIGNOFF PASS as well. It counts the locked bench
only. Its lines for the lock, the mutants, the goals and the record, and
its verdict, were::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1114 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leros_ime: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. Own checks
=============

The own checks on the released layout passed except the clock rule check,
whose misses are listed. The verdict was (rows cut at 100 characters)::

    open   clock_ndr/pin_reach      21 pin accesses up to 4.970 um past their pins against 1.44 um (run
    open   clock_ndr/spacing        six pieces: two Metal5 at 0.220 um and two Metal3 at 0.330 um from s
    open   clock_ndr/via_cuts       213 of 4,015 trunk layer changes keep one cut (run 50); no two-cut v
    open   clock_ndr/width          11 Metal4 and Metal5 wire pieces at 0.200 um on 7 nets, 18.2 um in a
    OWN CHECKS OPEN: clock_ndr/pin_reach, clock_ndr/spacing, clock_ndr/via_cuts, clock_ndr/width

Every other own check passed: supply EM on the IR run's rows and on the
bound, rail EM under both macro supply models, the six-tap feed,
utilization (53.36%), clock timing, reset crosstalk (0.173), the router's
DRC (no markers), cells without a function (0 of 54,774, with 1,256 unused
spares), scan shift with the spares apart and MBIST on the final netlist,
the four-state reset of the RTL and the netlist, the gating report on the
netlist of the layout (147 gates), and the spare report.

4. Views, full decks and antennas
=================================

``make views`` in the first clone built every view and report: the GDS,
LEF, netlist, SPEF and Liberty model of each corner, the model's and the
nine modes' and corners' constraints, and the reports of IR drop, supply
EM, scan shift, MBIST, crosstalk and the four-state reset. ``make
views-check`` then held the constraints and the models to sign-off's port
figures. Their verdict lines were these::

    supply_em.txt: supply_em: PASS every supply wire and via within 60% at 1.25 times peak, on the file's rows and on the bound
    ir_drop.txt: ir: PASS VDD 0.738%, VSS 0.717%, limit 1.6% at the workload's power (2% at 1.25 times)
    scan_shift.txt: SCAN SHIFT PASS
    mbist.txt: MBIST CHECK PASS
    sdc_slack.txt: views_slack: PASS 102 port group figures within 5 ps of sign-off
    crosstalk.txt: reset_noise: PASS 2734 nets, worst net915 at 0.173 of the supply, limit 0.300
    reset_netlist_core_first.txt: XCHECK PASS core_first
    reset_rtl_core_first.txt: XCHECK PASS core_first
    reset_netlist_lite_first.txt: XCHECK PASS lite_first
    reset_rtl_lite_first.txt: XCHECK PASS lite_first
    model_slack.txt: views_model: PASS 72 port group figures within 5 ps of sign-off

``make full-drc`` on the released GDS ran the kit's extra and density rules
in 30 min 57 s. It found no marker but those of the eleven density rules
listed for the full-deck configuration, 51 markers in all::

    OPEN  drc          3 of 14 items passed, 1853 s
            fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...
    SIGNOFF PARTIAL leros_ime_full_decks (not signed off): 0 passed; open: drc

The densities of the released layout are given in the table below. The rows
of ``signoff/pending`` carry these figures.

==========  =======  ===========  ====================================
Layer       Global   Bound        Windows of 800 by 800 um under 25%
==========  =======  ===========  ====================================
Activ       34.42%   35 to 55%    --
Metal1      28.20%   35 to 60%    1 (22.13%)
Metal2      17.08%   35 to 60%    18 (worst 5.76%)
Metal3      21.61%   35 to 60%    12 (worst 7.16%)
Metal4      18.49%   35 to 60%    13 (worst 5.58%)
TopMetal1   9.30%    25 to 70%    --
TopMetal2   0.00%    25 to 70%    --
==========  =======  ===========  ====================================

``make strict-antenna`` ran the stricter copy of the kit's antenna deck on
the released GDS in 14 min 13 s and failed on one net::

    Ant.b_Metal4             6     6      200      200.1  (2205.60, 931.94) to (2205.73, 933.06)
    strict_antenna: FAIL 24 of 24 markers over the limit (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2), 0 tolerated

The markers stand on the input of ``clkbuf_leaf_1__00961_``, on the trunk net
``clknet_0__00961_`` below a clock gate, whose cumulative ratio is 200.1
against 200 from Metal4 up. The layout tool's own check reads the same net at
200.12, and sign-off's antenna check and the kit's deck in sign-off's drc
check pass it. Release 2.1 had no marker on this deck. The miss is not
mended in this release. It is a listed miss of release 2.2, and the first
metal-only fix can join one of the clusters' spare diodes to that net
(cluster 8, 5 stands about 130 um away).

5. Against release 2.1
======================

The figures of release 2.2 are set beside release 2.1's in record Full
Passes of Release 2.2, sections 3 and 4, and in the Leros-IME Integration
Notes, section 4, for the taps. Setup slack fell from +0.156 to +0.122 ns
and hold rose from +0.098 to +0.110 ns. The power of the peak workload rose
from 105.6 to 107.9 mW, of which the spares take 0.82 mW in their clock pins
and 0.44 mW in the tree buffers that feed them alone. The worst tap went
from 31.5 to 32.3 mA at 1.25 times peak, the static drop from 0.73% to 0.74%,
the worst supply wire of the solved network from 43.2% to 44.6%, and the
``clk`` port skew from 0.237 to 0.141 ns. The skew in shift rose from 1.020
to 1.140 ns against 1.2 ns.

6. Not run
==========

The metal-only ECO stage is not part of ``make signoff``, and its trial
(run 51) ran in the working copy on run 50's database, not in the release
clones. ``make port-compare``, ``make random-start`` and the unit benches at
eight seeds ran in the working copy (records Release 2.2 at the Ports,
Benches and CI and Benches of Release 2.2).
