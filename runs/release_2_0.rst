.. ============================================================================
.. release_2_0.rst
.. Release 2.0 of the leros_ime block, the 150 MHz grade
.. ============================================================================

=============
Release 2.0
=============

1. Run
======

Release 2.0 is commit 37c3dd6. Its layout is that of run 44 (record Full
Passes of Release 2.0, section 12): the release 1.2 function with layout
revision 2, built from RTL at 6.667 ns on release 1.2's outline, pins and
taps. The commit was cloned into a folder of its own and built there from
an empty build folder with the commands below, one after the other. The
clone was made in a folder without the locked limits beside it, so the
sign-off run of ``make signoff`` judged no lock (N/A); the folder was then
moved beside the locked limits, with its build folder, for the release run,
which judged the lock and passed it. Their times are given in the table below.

=================================================================  ===============
Command                                                            Time
=================================================================  ===============
``make signoff`` (the layout to GDS, the sign-off run, the own     90 min 17 s
checks)
of which the layout to its GDS                                     49 min 12 s
of which the sign-off run                                          35 min 52 s
``signoff run signoff/leros_ime.toml --release``                   32 min 42 s
(its own output folder, ``build/signoff/release``)
``make views``                                                     30 min 2 s
``make views-check``                                               under 1 min
=================================================================  ===============

The final DEF of the release build equals run 44's (sha256
``948b65ea...``), which had been built and signed off with ``--record`` in
the working copy. The GDS files have the same size and differ only in the
date stamps of their 532 structure and library records (1,596 bytes, the
hour, minute and second of writing), so run 44's GDS, on which the full decks
and the stricter antenna deck were run, holds the released geometry. The machine built the views, the full decks and the stricter antenna
deck of run 44 in the working copy at the same time, so the times are upper
bounds. ``make signoff`` ended with exit status 0 and OWN CHECKS OPEN,
because the own checks miss only items listed in ``signoff/pending``
(section 3).

CI (``.ci/run``, with an empty home folder) ran on a clean clone of commit
bc666c9, which adds documents to the release commit, and passed all 13
steps in 592 s.

2. Sign-off
===========

``make signoff`` gave SIGNOFF PASS. Its lines were::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no lock folder beside the clone, so nothing was compared (path left out)
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  crossings    11 of 11 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  antenna      1 of 1 items passed, 308 s
    PASS  coverage     3 of 3 items passed, 352 s
    PASS  placement    3 of 3 items passed, 386 s
    PASS  bench        15 of 15 items passed, 386 s
    PASS  grid         7 of 7 items passed, 446 s
    PASS  parasitics   3 of 3 items passed, 513 s
    PASS  electrical   28 of 28 items passed, 514 s
    PASS  slack        63 of 63 items passed, 521 s
    PASS  corners      15 of 15 items passed, 522 s
    PASS  macros       7 of 7 items passed, 683 s
    PASS  exceptions   3 of 3 items passed, 1084 s
    PASS  clocks       30 of 30 items passed, 1084 s
    PASS  constrained  26 of 26 items passed, 1086 s
    PASS  sdc          33 of 33 items passed, 1086 s
    PASS  power        3 of 3 items passed, 1194 s
    PASS  drc          3 of 3 items passed, 1537 s
    PASS  routing      6 of 6 items passed, 1707 s
    PASS  ir           2 of 2 items passed, 1748 s
    PASS  rtl          7 of 7 items passed, 1775 s
    PASS  gatesim      22 of 22 items passed, 1818 s
    PASS  mutants      2 of 2 items passed, 1920 s
    PASS  lvs          10 of 10 items passed, 2146 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leros_ime: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run, with the lock judged, gave SIGNOFF PASS as well::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  placement    3 of 3 items passed, 145 s
    PASS  antenna      1 of 1 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  grid         7 of 7 items passed, 339 s
    PASS  crossings    11 of 11 items passed, 423 s
    PASS  bench        15 of 15 items passed, 582 s
    PASS  macros       7 of 7 items passed, 760 s
    PASS  parasitics   3 of 3 items passed, 779 s
    PASS  electrical   28 of 28 items passed, 785 s
    PASS  power        3 of 3 items passed, 794 s
    PASS  slack        63 of 63 items passed, 801 s
    PASS  corners      15 of 15 items passed, 801 s
    PASS  coverage     3 of 3 items passed, 808 s
    PASS  exceptions   3 of 3 items passed, 1250 s
    PASS  clocks       30 of 30 items passed, 1251 s
    PASS  constrained  26 of 26 items passed, 1252 s
    PASS  sdc          33 of 33 items passed, 1253 s
    PASS  rtl          7 of 7 items passed, 1276 s
    PASS  ir           2 of 2 items passed, 1391 s
    PASS  lvs          10 of 10 items passed, 1592 s
    PASS  routing      6 of 6 items passed, 1675 s
    PASS  gatesim      22 of 22 items passed, 1871 s
    PASS  drc          3 of 3 items passed, 1873 s
    PASS  mutants      2 of 2 items passed, 1948 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leros_ime: 30 passed; not applicable: frozen, rebuilt, levels, faults


3. Own checks
=============

The own checks on the released layout passed except supply EM and the
clock rule check, whose misses are listed. The verdict was (rows cut at 100
characters)::

    open   supply_em                Metal1 at 60.6% (VDD) and 68.2% (VSS) on the IR run's rows at (1428.
    open   clock_ndr/pin_reach      17 pin accesses up to 2.265 um past their pins against 1.44 um (run 
    open   clock_ndr/spacing        one Metal5 piece of collar_read_clock21984 at 0.365 um from a signal
    open   clock_ndr/via_cuts       162 of 3,369 trunk layer changes keep one cut (run 44); no two-cut v
    open   clock_ndr/width          11 Metal4 and Metal5 pieces at 0.200 um, on trunks that the trunk ro
    OWN CHECKS OPEN: supply_em, clock_ndr/pin_reach, clock_ndr/spacing, clock_ndr/via_cuts,
                     clock_ndr/width

Supply EM reads the IR run's Metal1 rows at 60.6% (VDD) and 68.2% (VSS) at
(1,428.75, 158.57) um, beside a stack. Those rows lie among the Metal1
nodes of the IR run's current file that do not balance (100,861 and
109,827 a rail; record Supply EM on the Rails and the Stacks). On the
cells' currents with the run's voltages the same rails read at most 35.1%,
and the rail EM check's solve of the drawn network at most 35.1% on Metal1
and 59.5% on the worst wire (a Metal5 strap piece, VSS, macro ports apart).
The clock rule check fails on 11 narrow pieces of the trunks that the trunk
rounds held on their first wire, one spacing pair, 17 pin accesses up to
2.265 um against 1.44 um and 162 of 3,369 layer changes with one cut.

Every other own check passed: rail EM under both macro supply models, the
six-tap feed, utilization (53.13%), clock timing, reset crosstalk (0.239),
the router's DRC (no markers), cells without a load (0 of 60,731), scan
shift and MBIST on the final netlist, and the four-state reset.

4. Views, full decks and antennas
=================================

``make views`` in the release clone built every view and report: the GDS,
LEF, netlist, SPEF and Liberty model of each corner, the model's and the
nine modes' and corners' constraints, and the reports of IR drop, supply
EM, scan shift, MBIST, crosstalk and the four-state reset. Their verdict
lines were these (the supply EM report carries the listed miss)::

    supply_em.txt: supply_em: FAIL VDD Metal1 at 60.6% of its limit on the file's rows, over 60%
    ir_drop.txt: ir: PASS VDD 0.983%, VSS 0.964%, limit 1.6% at the workload's power (2% at 1.25 times)
    scan_shift.txt: SCAN SHIFT PASS
    mbist.txt: MBIST CHECK PASS
    views_slack: PASS 102 port group figures within 5 ps of sign-off
    crosstalk.txt: reset_noise: PASS 2397 nets, worst net24824 at 0.239 of the supply, limit 0.300
    reset_netlist_core_first.txt: XCHECK PASS core_first
    reset_rtl_core_first.txt: XCHECK PASS core_first
    reset_netlist_lite_first.txt: XCHECK PASS lite_first
    reset_rtl_lite_first.txt: XCHECK PASS lite_first

``make views-check`` then gave::

    views_model: PASS 72 port group figures within 5 ps of sign-off

The written constraints give all 102 port group figures of the nine mode
and corner cases within 5 ps of sign-off, and the timing models of the
three corners all 72 figures, every port group with AXI4-Lite and the TAP
among them, within 0.002 ps. The same held on run 44 in the working copy.

``make full-drc`` ran once, on run 44's GDS in the working copy (the
released geometry, section 1), in 81 minutes at four jobs beside the other
runs. It gave SIGNOFF PARTIAL (only the drc group is run) with drc OPEN:
no rule of the decks, the extra rules included, gave a marker except the 11 density rules of the
pending list fail, because the block carries no fill. Their rows in
``signoff/pending`` still give release 1.1's figures: on release 2.0
Metal2 is under 25% in 20 windows of 800 x 800 um where the row names 19,
Metal3 in 12 and Metal4 in 13 as listed.

``make strict-antenna`` ran on run 44's GDS (2,247 s): 31 rules, no
marker. By mistake a second copy of the same run started beside it and
wrote the same report; both ended with exit status 0. Its summary was
made again with run 44's final DEF named, since the make call had named a
DEF that did not exist in the working copy (the summary reads it only
where a marker lies within the margin, and none did), with the same
result.

5. Figures
==========

The release figures are given in the table below against those of release
1.2.

==============================  ==========================  ==========================
Figure                          Release 1.2 (run 26)        Release 2.0 (run 44)
==============================  ==========================  ==========================
Period                          7.5 ns                      6.667 ns
Setup, worst, slow corner       +0.255 ns                   +0.209 ns (func), +0.251 ns
                                                            (mbist)
Hold, worst, fast corner        +0.112 ns                   +0.110 ns
Clock port skew, ``clk``        --                          0.488 ns (at most 0.5)
Power of the peak workload      130.5 mW                    146.8 mW
IR drop at peak                 VDD 1.01%, VSS 0.98%        VDD 0.98%, VSS 0.96%
Supply EM, IR run's rows        45.0% (Metal1)              68.2% (Metal1, listed)
Supply EM, bound                52.2% (Via4 macro hookup)   55.0% (Via4 macro hookup)
Rail EM, solved, both models    47.9% (Metal5 strap, VSS)   59.5% (Metal5 strap, VSS)
Tap current at 1.25 times peak  15.1 to 34.9 mA (solved)    16.8 to 39.9 mA
Trunk layer changes, one cut    299 of 2,832                162 of 3,369
Reset crosstalk, worst          0.277                       0.239
Cells without a load            0                           0
Cells synthesized               47,670                      47,729
Cell area, sign-off             1,067,280 um2               1,079,300 um2
Wire length                     --                          4,059,100 um
Starting utilization            --                          53.13%
==============================  ==========================  ==========================

6. Not run
==========

The full decks and the stricter antenna deck ran in the working copy on
run 44's GDS, not in the release clone. The timing models were checked
against sign-off's port figures on the block alone; no chip-level timing
was run with them. The unit benches ran in CI, not by ``make signoff``.
The full-deck pending rows were not brought up to release 2.0's density
figures.
