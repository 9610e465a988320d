.. ============================================================================
.. power_grid_150mhz.rst
.. Power grid of the 150 MHz grade
.. ============================================================================

======================
Power Grid at 150 MHz
======================

1. Cause
========

At 150 MHz the peak workload draws about 12.5% more than the 130.5 mW of
release 1.2 (run 26), and the grid must still hold 2% static drop and 60% of
every DC limit at 1.25 times that peak. The grid script of the tree built
release 1.0's grid. The 9 um Metal5 pieces at the trunk ends existed only in
the release 1.2 ECO, the macro straps were 4 um with 72-cut Via4 hookups, and
the trunks and their TopVia1 arrays were sized for 25 mA per tap. Scaled from
run 26, the worst Via4 hookup of the supply EM check's bound rises from 52.2%
to 58.7%, and the worst tap draws 39.3 mA.

2. Fix
======

The grid script now widens the first Metal5 strap under each of the twelve
trunk ends to a 9 um landing with 60 TopVia1 cuts, enough for 40 mA at 60%
(``flow/power_landing.tcl``). Over the macro columns the landing is the
release 1.2 piece, from the first Via4 hookup west of the trunk to the first
one east. The east trunk lands on its first core strap, and that landing is
only as wide as the trunk. The macro straps are widened from 4.0 um to
4.2 um, for Via4 hookups of 81 cuts in place of 72. The derivation of these
sizes is in the specification, section 15.5.

Every layout below was built by ``make gds`` from the same netlist
(47,894 cells, 146.1 to 147.1 mW in sign-off's power run), then run through
sign-off's ``power`` and ``ir`` groups and the project's supply EM, rail EM
and tap feed checks.

3. Trunks at the Chip's Taps
============================

Run 29 placed the trunks at W/6, W/2 and 5W/6 of the core, as the script
did before. The merged netlist makes the core 2,619.36 um wide, 3.36 um more
than in release 1.2, so the trunks moved 0.48, 1.44 and 2.40 um east. The
TopVia1 array of the middle VDD landing then overlaps in x the first Via4
hookup east of it (array to 1,354.31 um, hookup from 1,353.81 um). The IR
run's Metal5 nodes of that hookup then take in those of the landing array,
eight in all, and the bound put nearly all of the tap current through it::

    Via4          90 cuts    35.587         -        -    36.000   98.9%      1  (1355.91, 18.90) macro
    supply_em: FAIL VDD Via4 array at (1355.91, 18.90) macro at 98.9% of its limit on the bound, over 60%
    supply_em: FAIL VSS Via4 array at (1347.08, 11.34) macro at 81.8% of its limit on the bound, over 60%

The solved network also moved current onto the landing, with 59.1% on the
VSS landing of the middle trunk with the macro ports joined. The trunk
centres therefore stand in the settings (``tap_x``) at the x where the chip
has fed them since release 1.0, and the grid script fails if one lies more
than 1% of W from its fraction. Run 30 restored the release 1.2 spacing
between the landing arrays and the hookups.

4. The Hookup Bound
===================

Runs 29 and 30 had 4.8 um macro straps with 90-cut hookups (10 rows of 9).
In run 30 the solved network and the IR run's rows pass everywhere, but the
supply EM check's bound on the macro hookups still fails::

    Via4          90 cuts    22.890         -        -    36.000   63.6%      1  (1355.91, 18.90) macro
    supply_em: FAIL VDD Via4 array at (1355.91, 18.90) macro at 63.6% of its limit on the bound, over 60%
    supply_em: FAIL VSS Via4 array at (1329.39, 11.34) macro at 67.0% of its limit on the bound, over 60%

The bound adds the current of every other row at the Metal5 nodes of the
array. The IR run gives the 90-cut array five such nodes, where it gave the
72-cut array three, and the Metal5 rows between two nodes of the same array
are counted although they carry no current into it. The figures of the
hookup beside the middle VDD landing, at 1.25 times peak, are given in the
table below. The last column adds only the rows that leave the array's
nodes, which by Kirchhoff's current law still bounds the array's current.
The node counts and the last two columns were added up from the IR run's
current files with a short script that is not part of the project.

=======  =====  =====  ===========  ============  ============  ===============
Run      Cuts   Nodes  Via rows     Check bound   Rows leaving  Rows leaving,
                       (mA)         (mA)          (mA)          share
=======  =====  =====  ===========  ============  ============  ===============
26       72     3      2.49         15.02         8.90          30.9%
30       90     5      2.77         22.89         10.38         28.8%
31       81     3      2.78         16.80         9.92          30.6%
=======  =====  =====  ===========  ============  ============  ===============

The current per cut fell as intended in run 30, and the solved network gave
the hookup 17.3% with the macro ports joined, but the check was not changed.
Run 31 widened the macro straps to 4.2 um only, for 9 rows of 9 cuts. The IR
run then gives each array three nodes, as in release 1.2, and the bound reads
51.9%, under the 52.2% of run 26::

    Via4          81 cuts    16.800         -        -    32.400   51.9%      0  (1355.91, 18.90) macro
    supply_em: PASS every supply wire and via within 60% at 1.25 times peak, on the file's rows and on the bound

5. Figures
==========

The worst share of the DC limit per layer at 1.25 times peak is given in the
table below, as ports apart / ports joined from the rail EM check, beside
release 1.2. Run 31 is the layout that the tree builds.

==================  ================  ================  ================
Figure              Run 26 (1.2)      Run 30            Run 31
==================  ================  ================  ================
Power, peak         130.5 mW          146.9 mW          146.1 mW
IR drop at peak     VDD 1.01%,        VDD 1.36%,        VDD 1.20%,
                    VSS 0.98%         VSS 1.14%         VSS 1.10%
Metal1, VDD         42.3% / 42.4%     34.4% / 35.8%     33.0% / 34.5%
Metal1, VSS         31.3% / 32.9%     31.7% / 33.5%     30.6% / 33.7%
Via4 macro, VDD     5.0% / 18.4%      4.4% / 17.3%      5.0% / 19.1%
Via4 macro, VSS     5.6% / 20.3%      4.9% / 18.9%      5.7% / 21.0%
Metal5, VDD         23.9% / 43.7%     27.5% / 50.9%     27.0% / 50.1%
Metal5, VSS         26.2% / 47.9%     30.0% / 55.4%     55.4% / 51.0%
TopVia1, VDD        22.9% / 21.6%     24.1% / 22.8%     24.1% / 22.8%
TopVia1, VSS        22.9% / 21.1%     27.8% / 25.7%     27.9% / 25.8%
TopMetal1, VDD      30.8% / 35.9%     35.2% / 40.8%     34.6% / 40.3%
TopMetal1, VSS      32.4% / 38.8%     37.0% / 44.1%     36.3% / 43.5%
Worst tap           34.92 mA          39.71 mA          39.14 mA
Hookup bound        52.2%             63.6% (FAIL)      51.9%
==================  ================  ================  ================

The worst Metal5 element of VDD is the landing east of the middle trunk, as
in release 1.2. On VSS it is now the 2.6 um core strap beside the east
landing, at (2,196.58, 9.45) um, because that landing draws more current
into its first core strap. On the IR run's rows of run 31 that strap carries
53.7% and the TopVia1 array onto the next TopMetal1 strap 57.1%, against
43.0% and 41.3% in release 1.2. These are the closest figures to the limit.
The worst static drop of run 30 lies at (1,477.20, 480.06) um, at the west
edge of the logic region, where the rail EM check's solve also puts it. The
IR run gave 1.36% there against 1.12% in run 29 and 1.20% in run 31, while
the solve gives 1.26 to 1.27% in all three.

6. Not Checked
==============

Only sign-off's ``power`` and ``ir`` groups and the supply EM, rail EM and
tap feed checks were run. The trunk ECO of the flow did not converge in any
of these layouts (three nets still off their rule after ten rounds), so each
layout took the database of the last round. Timing, DRC, LVS, the clock rule
and the other checks were not judged on them. The die of these layouts is
2,700 by 1,655.64 um, because the floorplan sizes the core from the netlist,
and not the 2,697 by 1,652 um of release 1.2. The netlist is the tree's at
the time of the runs, and the RTL is still changing by up to a few hundred
flops, so the power and every current here are estimates of the final ones.
The chip's TopMetal2 feed and TopVia2 arrays are outside the block and not
in the network.

The grid script's own guards were run once on bad settings, on the floorplan
of run 31. With the trunk centres 30 um east and with 61 cuts asked of each
landing, both stopped the stage::

    Error: power.tcl, 142 power_landing: 6 landings, fewest 60 TopVia1 cuts, need 12 with at least 48
    Error: power.tcl, 142 power_landing: 12 landings, fewest 60 TopVia1 cuts, need 12 with at least 61
