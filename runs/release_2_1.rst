.. ============================================================================
.. release_2_1.rst
.. Release 2.1 of the leros_ime block, clock-gated at 150 MHz
.. ============================================================================

=============
Release 2.1
=============

1. Run
======

Release 2.1 is commit 8cfc4c2. Its layout is that of run 48 (record Full
Passes of Release 2.1): the function, ports, clocks and budgets of release
2.0 with the clock gates of the Leros-IME Specification, section 14.3, and
layout revision 3, built from RTL at 6.667 ns on the shrunk outline. The
clone was made beside the locked limits, in a folder of its own, with an
empty build folder, at commit 0ab526f, where ``make gds`` was run. It was
then moved forward to commit 8cfc4c2, which changes no input of the build
(the README, documents, run records, the recorded sign-off figures and the
pending list), and ``make signoff`` found the GDS up to date. The release
run and the views ran in the same clone after that, at the same time. Their
times are given in the table below.

=================================================================  ===============
Command                                                            Time
=================================================================  ===============
``make gds`` (commit 0ab526f, empty build folder)                  26 min 38 s
``make signoff`` (commit 8cfc4c2: the sign-off run and the own     31 min 44 s
checks on that GDS)
``signoff run signoff/leros_ime.toml --release``                   19 min 10 s
(its own output folder, ``build/signoff/release``)
``make views``, ``make views-check``                               13 min 51 s, 5 s
=================================================================  ===============

The final DEF of the release build equals run 48's (sha256
``491b9ee382ecb46c...``), which had been built in the working copy and
signed off there with ``--record``. The GDS files have the same size and
differ in 1,578 bytes, the date stamps of their records, so run 48's GDS,
on which the full decks and the stricter antenna deck were run, holds the
released geometry. ``make signoff`` ended with exit status 0 and OWN CHECKS
OPEN, because the own checks miss only the four clock rule rows listed in
``signoff/pending`` (section 3).

CI (``.ci/run``, with an empty home folder) ran on clean clones of commits
c6112ff and f16fc1b, which add documents to the release commit, and passed
all 18 steps in 889 s and 605 s, the first while the release build shared
the machine.

2. Sign-off
===========

``make signoff`` gave SIGNOFF PASS, with the lock judged. Its lines were::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  placement    3 of 3 items passed, 98 s
    PASS  crossings    11 of 11 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  antenna      1 of 1 items passed, 444 s
    PASS  bench        15 of 15 items passed, 531 s
    PASS  grid         7 of 7 items passed, 679 s
    PASS  rtl          7 of 7 items passed, 794 s
    PASS  power        3 of 3 items passed, 926 s
    PASS  coverage     3 of 3 items passed, 1105 s
    PASS  macros       7 of 7 items passed, 1185 s
    PASS  lvs          10 of 10 items passed, 1222 s
    PASS  parasitics   3 of 3 items passed, 1277 s
    PASS  electrical   28 of 28 items passed, 1278 s
    PASS  corners      15 of 15 items passed, 1280 s
    PASS  slack        63 of 63 items passed, 1280 s
    PASS  ir           2 of 2 items passed, 1298 s
    PASS  routing      6 of 6 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 1394 s
    PASS  gatesim      22 of 22 items passed, 1593 s
    PASS  exceptions   3 of 3 items passed, 1595 s
    PASS  clocks       30 of 30 items passed, 1595 s
    PASS  constrained  26 of 26 items passed, 1595 s
    PASS  sdc          33 of 33 items passed, 1596 s
    PASS  mutants      2 of 2 items passed, 1630 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leros_ime: 30 passed; not applicable: frozen, rebuilt, levels, faults

With the second bench the mutants check caught 30 of 30 and 20 of 20; the
locked bench alone catches 27 and 16, over the bars of 26 and 14. Its seven
survivors are given in record Extra Bench. The goals include the power goal
of at most 130 mW, against 105.6 mW.

The release run, in its own output folder, applied the release bars with the
lock judged and gave SIGNOFF PASS as well. It counts the locked bench only,
which caught 27 of 30 and 16 of 20 mutants (one proved equivalent). Its
lines were::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  placement    3 of 3 items passed, 53 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  antenna      1 of 1 items passed, 121 s
    PASS  macros       7 of 7 items passed, 121 s
    PASS  crossings    11 of 11 items passed, 124 s
    PASS  bench        15 of 15 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  parasitics   3 of 3 items passed, 384 s
    PASS  electrical   28 of 28 items passed, 384 s
    PASS  corners      15 of 15 items passed, 385 s
    PASS  slack        63 of 63 items passed, 385 s
    PASS  lvs          10 of 10 items passed, 612 s
    PASS  power        3 of 3 items passed, 638 s
    PASS  drc          3 of 3 items passed, 717 s
    PASS  routing      6 of 6 items passed, 827 s
    PASS  exceptions   3 of 3 items passed, 880 s
    PASS  constrained  26 of 26 items passed, 880 s
    PASS  clocks       30 of 30 items passed, 880 s
    PASS  sdc          33 of 33 items passed, 880 s
    PASS  ir           2 of 2 items passed, 890 s
    PASS  rtl          7 of 7 items passed, 956 s
    PASS  gatesim      22 of 22 items passed, 1057 s
    PASS  mutants      2 of 2 items passed, 1144 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leros_ime: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. Own checks
=============

The own checks on the released layout passed except the clock rule check,
whose misses are listed. The verdict was (rows cut at 100 characters)::

    open   clock_ndr/pin_reach      53 pin accesses up to 8.170 um past their pins against 1.44 um (run 
    open   clock_ndr/spacing        two Metal5 pieces at 0.220 um from a signal wire, against 0.420 um (
    open   clock_ndr/via_cuts       219 of 4,405 trunk layer changes keep one cut (run 48); no two-cut v
    open   clock_ndr/width          18 Metal4 and Metal5 wire pieces at 0.200 um on 9 nets, 17.6 um in a
    OWN CHECKS OPEN: clock_ndr/pin_reach, clock_ndr/spacing, clock_ndr/via_cuts, clock_ndr/width

Every other own check passed: supply EM on the IR run's rows and on the
bound, rail EM under both macro supply models, the six-tap feed,
utilization (52.92%), clock timing, reset crosstalk (0.205), the router's DRC
(no markers), cells without a function (0 of 55,396), scan shift and MBIST
on the final netlist, the four-state reset of the RTL and the netlist, and
the gating report on the netlist of the layout. Supply EM had been a listed
miss in release 2.0 (68.2% on the IR run's Metal1 rows). On release 2.1's
files the worst row reads 41.3%, so its row left the pending list; the IR
run's current file still holds Metal1 nodes that do not balance (100,855 on
VDD), beside which the bound on the cells' currents (at most 49.1%) and the
drawn-network solve (at most 43.2%) stand.

4. Views, full decks and antennas
=================================

``make views`` in the release clone built every view and report: the GDS,
LEF, netlist, SPEF and Liberty model of each corner, the model's and the
nine modes' and corners' constraints, and the reports of IR drop, supply
EM, scan shift, MBIST, crosstalk and the four-state reset. ``make
views-check`` then held the constraints and the models to sign-off's port
figures. Their verdict lines were these::

    supply_em.txt: supply_em: PASS every supply wire and via within 60% at 1.25 times peak, on the file's rows and on the bound
    ir_drop.txt: ir: PASS VDD 0.727%, VSS 0.704%, limit 1.6% at the workload's power (2% at 1.25 times)
    scan_shift.txt: SCAN SHIFT PASS
    mbist.txt: MBIST CHECK PASS
    views_slack: PASS 102 port group figures within 5 ps of sign-off
    crosstalk.txt: reset_noise: PASS 2781 nets, worst net19313 at 0.205 of the supply, limit 0.300
    reset_netlist_core_first.txt: XCHECK PASS core_first
    reset_rtl_core_first.txt: XCHECK PASS core_first
    reset_netlist_lite_first.txt: XCHECK PASS lite_first
    reset_rtl_lite_first.txt: XCHECK PASS lite_first
    views_model: PASS 72 port group figures within 5 ps of sign-off

``make full-drc`` on run 48's GDS (the released geometry) ran the kit's
extra and density rules in 48 min 17 s. It found no marker but those of the
eleven density rules listed for the full-deck configuration, 49 markers in
all::

    OPEN  drc          3 of 14 items passed, 2890 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
            fail rule/M2Fil.h: 16 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...
    SIGNOFF PARTIAL leros_ime_full_decks (not signed off): 0 passed; open: drc

The densities of the released layout are given in the table below. The rows
of ``signoff/pending`` carry these figures.

==========  =======  ===========  ====================================
Layer       Global   Bound        Windows of 800 by 800 um under 25%
==========  =======  ===========  ====================================
Activ       34.40%   35 to 55%    --
Metal1      28.21%   35 to 60%    1 (20.52%)
Metal2      17.14%   35 to 60%    16 (worst 4.95%)
Metal3      21.64%   35 to 60%    12 (worst 6.16%)
Metal4      18.39%   35 to 60%    13 (worst 4.99%)
Metal5      37.15%   35 to 60%    --
TopMetal1   9.30%    25 to 70%    --
TopMetal2   0.00%    25 to 70%    --
==========  =======  ===========  ====================================

``make strict-antenna`` ran the stricter copy of the kit's antenna deck on
run 48's GDS in 12 min 31 s and found no marker over its limit::

    strict_antenna: PASS no marker over the limit, 0 tolerated

5. Against release 2.0
======================

The figures of release 2.1 are set beside release 2.0's in record Full
Passes of Release 2.1, section 5, and in the Leros-IME Integration Notes,
section 4, for the taps. The power of the peak workload fell from 146.8 to
105.6 mW, the worst tap from 39.9 to 31.5 mA at 1.25 times peak, the static
drop from 0.98% to 0.73%, the worst supply wire of the solved network from
59.5% to 43.2%, and the ``clk`` port skew from 0.488 to 0.237 ns. Setup
slack fell from +0.209 to +0.156 ns, and hold from +0.110 to +0.098 ns.
