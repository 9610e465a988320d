.. ============================================================================
.. rail_em.rst
.. Rail and via EM on the supply network as drawn
.. ============================================================================

=====================================
Rail EM on the Solved Supply Network
=====================================

1. Cause
========

The supply EM check judges the Metal1 rails and the Via1 to Via4 stacks on a
bound, because the IR run's current file does not balance on Metal1 (run
record Supply EM on the Rails and the Stacks, section 2). The bound takes the
IR run's voltage difference between neighbouring stacks and assumes that the
drawn network's differences are no larger. That assumption was argued from
the conductance of the rails and never computed.

2. Method
=========

The check ``make check-rail-em`` builds each supply net from the final DEF
and the LEFs and solves it. The network holds the Metal1 rails at their drawn
width, every via array with its cut count, the Metal2 to Metal4 landing pads
of the stacks, the Metal5 and TopMetal1 straps, the Metal4 supply pins of the
SRAM macros (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and the six taps of each
rail, which are held at the supply. The sheet and cut resistances are read
from the technology LEF at run time.

Each cell draws 1.25 times its power in the sign-off power run over 1.2 V, at
the centre of its supply pin. Sign-off computes the power at the typical
corner (``typ_1p20V_25C``) and runs its IR analysis at 1.2 V, so 1.2 V is
used and not the 1.08 V of the slow corner. The same power over 1.08 V would
raise every current of the solve by 11%, which takes the worst Metal1 share
of run 24 from 42.4% to 47.1%. A macro's current is spread over its supply
pins in proportion to their area and along each pin by its length.

Between two stacks a rail and its cells reduce exactly to one resistor and
two current shares at the stacks, so the cells do not enter the solve. The
rail currents and drops are taken back from each span afterwards. The
remaining network is solved by conjugate gradients with a diagonal
preconditioner. The solve is converged when every node balances to within
1 nA at 1.25 times peak, and it fails after 20,000 iterations.

The check fails on any of the following:

* the solve does not converge,
* a cell with power has no supply pin on a rail shape, or is missing from
  the DEF,
* a macro with power has no via onto its supply pins,
* a rail span, supply strap or via array carries more than 60% of its
  DCCURRENTDENSITY limit at 1.25 times peak under either macro model.

The macros' own Metal4 pins are part of the network but are not judged.
The macro views give no resistance between the ports of one supply pin, so
each network is solved twice. With the ports apart they are joined only
through the block's grid. With the ports joined every port of a macro supply
pin is one node, which is what the IR run of sign-off does (section 5). The
true network lies between the two, so every element is judged at the worse
of its two shares. The report gives both shares for the worst element of
each layer and both currents for each tap.

3. Worst Wire and Via per Layer
===============================

The worst share of the DC limit per layer is given in the table below, solved
on the layout of run 24 (release 1.1) with the macro ports apart. The check
columns give the supply EM
check on the same run, from its bound for Metal1 and the via arrays and from
the IR run's rows for Metal5, TopVia1 and TopMetal1.

=================  ==========  ==========  ==========  ==========
Layer              VDD solved  VDD check   VSS solved  VSS check
=================  ==========  ==========  ==========  ==========
Metal1, 0.44 um    42.4%       47.3%       30.5%       31.8%
Via1 to Via4       7.8%        16.3%       5.5%        10.6%
Via4, macro pins   3.4%        38.1%       3.5%        32.8%
Metal5             40.5%       54.0%       44.5%       44.3%
TopVia1            23.1%       36.1%       23.1%       41.9%
TopMetal1          30.3%       34.2%       31.7%       34.4%
=================  ==========  ==========  ==========  ==========

No wire or via array is above 60%. The worst VDD rail span is the one that the
bound also names, at y = 601.02 um between the stacks at x = 877.24 and
949.92 um::

    Metal1            0.44 um     0.186     0.440   42.4%     0   47.3%  (877.24 to 949.92, 601.02)

Run 21 (release 1.0) gives the same shares to within 0.1 point, with
42.4% and 30.5% on the Metal1 rails and 7.8% and 5.5% on the stacks.

4. Drop and Stack Differences
=============================

The worst static drop of the solve, with the macro ports apart, is given in
the table below beside that of the sign-off IR run.

====  ======  ===================  ===================  ==================
Rail  Run     Solve, at peak       IR run, at peak      Solve, 1.25 x peak
====  ======  ===================  ===================  ==================
VDD   24      13.40 mV (1.12%)     12.30 mV (1.02%)     16.75 mV (1.40%)
VSS   24      12.92 mV (1.08%)     11.90 mV (0.99%)     16.15 mV (1.35%)
VDD   21      13.38 mV (1.12%)     12.30 mV (1.02%)     16.73 mV (1.39%)
VSS   21      12.90 mV (1.08%)     11.90 mV (0.99%)     16.13 mV (1.34%)
====  ======  ===================  ===================  ==================

The solved drop is under the specification's 2% at 1.25 times peak, but it
is higher than the IR run's. At the stacks it is 8% higher on VDD and 6% on
VSS in the median, and 2% to 42% higher between the 1st and 99th
percentiles. At the worst VDD cell the rail adds 0.33 mV to the 13.07 mV of
its stack, so the difference lies in the grid above the rails. It comes from
the macros, whose supply ports the IR analysis joins into one node (section
5).

The stack voltage differences that the bound rests on are compared in the
table below for run 24, over the rail spans between two stacks.

====  =====  ============  ============  =====================  ==================
Rail  Spans  IR run,       Solve,        Solved difference      Solved current
             median        median        above the IR run's     above the bound
====  =====  ============  ============  =====================  ==================
VDD   4,956  0.114 mV      0.163 mV      3,396 spans            1,775 of 5,662
VSS   5,019  0.111 mV      0.158 mV      3,518 spans            1,815 of 5,719
====  =====  ============  ============  =====================  ==================

The argument of the present bound therefore does not hold. The drawn network
has the larger stack difference in about two spans of three, and a third of
the spans carry more current than their bound, by up to 0.053 mA. The check
lines for VDD, with the macro ports apart, were::

    present bound: 5662 rail spans, 5662 matched, 1775 over their bound, largest excess 0.0532 mA, highest share among them 26.6% at (1458.68 to 1531.36, 162.54)
    3396 spans have a larger solved difference than the IR run's, largest excess 1.1993 mV (1.5403 against 0.3410 mV at 1458.68 to 1531.36, y 170.10)

The bound still lies above the worst solved span of each rail, because it
counts every cell at its edge nearest the stack. On VSS the worst solved span
(30.5%, at y = 151.20 um) is itself above its bound, and stays under the
bound's own worst of 31.8%. The stacks behave alike: 512 of 5,309 VDD stacks
and 525 of 5,369 VSS stacks exceed their bound, the highest of them at 3.2%
of the limit. The rail verdict should therefore rest on this check and not
on the bound.

5. Macro Supply Pins
====================

With the ports of each macro supply pin joined into one node, the solve
gives the IR run's drops. Over the stacks of run 24 the solved drop is then
1.00 times the IR run's on VDD (0.93 to 1.04 between the 1st and 99th
percentiles) and 0.98 times on VSS (0.79 to 1.01). The worst drop becomes
12.43 mV on VDD and 11.87 mV on VSS at peak, against the IR run's 12.30 mV
and 11.90 mV. The IR analysis therefore behaves as if each macro joined its
supply ports without resistance, and current of the grid passes through the
macros.

That current comes out at the hookups next to the middle trunks on the south
edge. The 4 um Metal5 strap between the trunk and the first hookup of
``u_cur_3`` (y = 18.90 um on VDD, 11.34 um on VSS) then carries more than 60%
of its limit on both rails. The worst Metal5 share of each model is given in
the table below, and every one of them lies on that strap within 10 um of the
trunk.

====  ===  ===========  ============  ===========
Rail  Run  Ports apart  Ports joined  IR run rows
====  ===  ===========  ============  ===========
VDD   24   40.5%        71.5%         54.0%
VSS   24   44.5%        73.7%         44.3%
VDD   21   40.5%        71.4%         54.0%
VSS   21   44.5%        73.6%         44.3%
====  ===  ===========  ============  ===========

With both models judged, the check fails on the release 1.0 layout as the
tree builds it again, with the sign-off files of run 21::

    Metal5               4 um     8.000     3.215   40.2%     5.711   71.4%     1       -  (1353.24, 18.90)
    rail_em: FAIL VDD Metal5 at 71.4% of its limit with the macro ports joined, over 60%
    rail_em: FAIL VSS Metal5 at 73.6% of its limit with the macro ports joined, over 60%

Every other layer stays under 60% with the ports joined: Metal1 42.4% and
31.5%, Via4 over the macros 13.8% and 14.3%, TopVia1 28.1% and 30.8%,
TopMetal1 35.0% and 37.3%. The SRAM's own supply grid joins its ports through
some resistance, so the Metal5 piece carries between the two figures. Which
one holds is not known from the macro views, so the check takes the worse.
The release 1.0 layout is frozen and keeps this failure. The ECO layout
widens the piece (section 6).

6. Strap Reinforcement in the ECO
=================================

The ECO widens the Metal5 strap pieces at the ends of the trunks, after the
functional patch and before its incremental route. For each trunk that
crosses a macro, the macro nearest the south end and the one nearest the
north end are found, and on each of them the strap of each net nearest that
end. The piece of that strap from the first Via4 hookup west of the trunk to
the first one east of it is widened to 9 um. It grows towards the die edge
and keeps 0.6 um from the next Metal5 supply shape, so it stays under the
10 um of the wide-metal spacing rule. The strap outside the piece keeps its
4 um. The TopVia1 array onto the trunk is redrawn over the full width, with
10 rows of 6 cuts in place of 4 rows. Signal nets with Metal5 within 0.6 um
of a wide piece lose their wires and are routed again with the patch nets.
The east trunk crosses no macro and is left as it is.

A wider piece draws more of the trunk current when the ports are joined. A
6 um piece, solved on the release 1.0 DEF with only this step applied, still
carried 61.1% on VSS (7.33 mA), so the width was raised to 9 um.

The eight pieces are given in the table below.

====  =====  ==========  =====================  ==================
Net   End    Trunk x     Piece x (um)           Piece y (um)
             (um)
====  =====  ==========  =====================  ==================
VDD   south  478.40      467.38 to 489.49       13.94 to 22.94
VDD   south  1,350.56    1,336.03 to 1,358.12   13.94 to 22.94
VDD   north  478.40      467.38 to 489.49       1,475.98 to 1,484.98
VDD   north  1,350.56    1,336.03 to 1,358.12   1,475.98 to 1,484.98
VSS   south  468.40      458.55 to 480.64       4.34 to 13.34
VSS   south  1,340.56    1,327.18 to 1,349.29   4.34 to 13.34
VSS   north  468.40      458.55 to 480.64       1,466.38 to 1,475.38
VSS   north  1,340.56    1,327.18 to 1,349.29   1,466.38 to 1,475.38
====  =====  ==========  =====================  ==================

The ECO layout of release 1.2 was built with this step by ``make eco-gds``
from the release 1.0 database of the tree, and signed off on its own
configuration for the grid, IR, DRC, LVS, routing and frozen checks. The
worst share per layer before and after is given in the table below, each as
ports apart / ports joined. Release 1.0 is solved with the sign-off files of
run 21, the ECO layout with those of its own sign-off run.

===========  ==============  ==============  ==============  ==============
Layer        VDD, 1.0        VDD, ECO        VSS, 1.0        VSS, ECO
===========  ==============  ==============  ==============  ==============
Metal1       42.4% / 42.5%   42.3% / 42.4%   30.5% / 31.5%   31.3% / 32.9%
Via4, macro  3.3% / 13.8%    5.0% / 18.4%    3.5% / 14.3%    5.6% / 20.3%
Metal5       40.2% / 71.4%   23.9% / 43.7%   41.9% / 73.6%   26.2% / 47.9%
TopVia1      19.2% / 28.0%   22.9% / 21.6%   20.6% / 30.7%   22.9% / 21.1%
TopMetal1    30.3% / 34.9%   30.8% / 35.9%   31.7% / 37.2%   32.4% / 38.8%
===========  ==============  ==============  ==============  ==============

The worst Metal5 element of each rail is still the widened piece east of the
middle trunk, now 9 um wide. The next is the 4 um VSS strap west of the
piece, at (1,318.82, 11.34) um, which carries 46.6% with the ports apart. The
worst TopVia1 array is no longer at a trunk but at a core strap near the east
trunk. The check passed::

    Metal5               9 um    18.000     4.721   26.2%     8.620   47.9%     0       -  (1343.82, 8.84)
    rail_em: PASS every rail span and via array within 60% at 1.25 times peak on the solved network, with the macro ports apart and joined

The supply EM check on the IR run's rows also passed. Its worst Metal5 row on
VDD fell from 54.0% (run 24) to 40.1%, while the bound on the Via4 hookup
beside the piece rose from 38.1% to 52.2% on VDD and from 32.8% to 46.6% on
VSS, because the wide piece feeds more current into it. Six signal nets had
Metal5 near a wide piece and were routed again with the patch nets (231 nets
in all). The router check found no marker, and sign-off passed the grid, IR,
DRC, LVS, routing and frozen checks. The IR run gave 12.20 mV (1.01%) on VDD
and 11.70 mV (0.98%) on VSS.

7. Tap Currents
===============

The current of every tap at 1.25 times peak is given in the table below for
run 24, with the macro ports apart and joined. The last column is the supply
EM check's figure from the IR run's rows.

====  =====  ==========  ===========  ============  ============
Rail  Edge   x (um)      Ports apart  Ports joined  IR run rows
                         (mA)         (mA)          (mA)
====  =====  ==========  ===========  ============  ============
VDD   south  478.40      23.77        24.41         24.40
VDD   south  1,350.56    27.30        31.48         30.74
VDD   south  2,222.72    24.36        23.08         23.14
VDD   north  478.40      18.27        16.52         16.88
VDD   north  1,350.56    20.66        19.88         19.94
VDD   north  2,222.72    21.53        20.53         20.80
VSS   south  468.40      24.35        25.27         24.34
VSS   south  1,340.56    28.54        33.55         30.99
VSS   south  2,212.72    24.34        22.78         23.96
VSS   north  468.40      17.57        15.63         16.66
VSS   north  1,340.56    20.09        18.90         19.53
VSS   north  2,212.72    21.01        19.78         20.44
====  =====  ==========  ===========  ============  ============

All three add up to 135.9 mA per rail. Joining the macro ports draws current
through the macros onto the middle south taps, up to 33.6 mA on VSS. Run 21
gives every tap within 0.05 mA of run 24 with the ports apart. On the ECO
layout of section 6 the wide pieces draw a little more onto these taps with
the ports joined, 32.31 mA on VDD and 34.92 mA on VSS.

8. Solve Size and Time
======================

The size of each solve on run 24 is given in the table below. The cells are
the loads that are folded into their rail spans.

====  ======  =========  ==========  ======  ==========  ==================
Rail  Nodes   Resistors  Via arrays  Cells   Iterations  Largest residual
====  ======  =========  ==========  ======  ==========  ==================
VDD   48,722  60,848     34,976      75,953  1,317       0.98 nA
VSS   49,640  62,556     35,555      75,953  1,356       0.98 nA
====  ======  =========  ==========  ======  ==========  ==================

The check took 25 s for both rails on run 24 and 26 s on run 21, in 0.42 GB
of memory, with one model. Reading the DEF and the sign-off files takes most
of that. Each network took about 3 s to build and each solve under 2 s. With
the network built and solved for both models the check took 47 s on the
release 1.0 layout, in 0.55 GB. The joined model has about 4,800 nodes fewer
on VDD and 5,000 on VSS, and the same resistors.

9. Check on Bad Inputs
======================

Two cases under ``tests/cases/rail_em`` are run by ``make own-checks-fail``.
In ``unfed_strap`` a second rail with two cells is stacked onto a TopMetal1
strap that reaches no tap. In ``off_rail`` a cell is placed 1 um above the
row, so its supply pin misses the rail. Both failed as they must::

    rail_em_unfed_strap: fails as it must: rail_em: FAIL VDD solve with the macro ports apart did not converge: residual 2.75e+11 A after 20000 iterations, over 1e-09 A; 1 loaded nodes with 0.025 mA reach no tap
    rail_em_off_rail: fails as it must: rail_em: FAIL VDD: cell u_off_rail (0.0125 mA) has its VDD pin at y 4.780 on no rail

10. Not Checked
===============

``make check-rail-em`` was run on the layouts and sign-off files of runs 24
and 21, and on the ECO layout of section 6, where ``make check-supply-em`` and
``make check-router-drc`` were also run. ``make own-checks-fail`` was run.
Sign-off of the ECO layout ran only its grid, IR, DRC, LVS, routing and frozen
checks, and the other own checks were not run on it. The kit's extra DRC rules
and the Metal5 density were not checked, and the eight pieces add Metal5 where
the macro straps already cover about half the area. The resistance of the
SRAM's own supply grid is not known, so the Metal5 pieces next to the trunks
are bounded only by the two extremes of section 5. The split of a macro's
current over its ports with the ports apart is assumed, and the Via4 figures
over the macros rest on that. The chip's TopMetal2 feed and the TopVia2 arrays
onto the trunks are outside the block and not in the network.
