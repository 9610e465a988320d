.. ============================================================================
.. full_pass_2_2.rst
.. Full passes of the ECO-ready release 2.2
.. ============================================================================

=============================
Full Passes of Release 2.2
=============================

1 Netlist
=========

Release 2.2 adds the revision cells of the Leros-IME Specification, section
18.4, to the RTL of release 2.1 and sets the layout revision to 4 (commit
e6f20c6). The layout adds the 62 spare clusters of section 18.3 after the
scan swap. Runs 49 and 50 were built with ``make gds`` in the working copy
from an empty layout folder each, at four threads, from the same netlist.
The netlists are compared with release 2.1's in the table below. The starting utilization is measured on the scan
netlist before placement and the core of release 2.1.

=============================  ===========  ============  ============  ==========  ==========
Netlist                        Cells        Registers     Clock gates   Cell um2    Start
=============================  ===========  ============  ============  ==========  ==========
release 2.1 (run 48)           38,391       8,879         147           845,862     52.92%
release 2.2 synthesized        38,434       8,879         147           845,871     52.92%
release 2.2 with the spares    39,690       8,879 + 124   147 + 16      864,026     53.36%
=============================  ===========  ============  ============  ==========  ==========

The cell count is the synthesis report's (sign-off counts 38,420 for the same
netlist). The 16 tie cells of the revision and a resynthesis of the read
multiplexer's logic give the 43 cells more. The 1,256 spare cells cover
18,155 um2, 0.44 point of the core, so the start stays within the band of
53% within 0.5 point and under the plan's 53.4%.

The placed design of run 49 keeps -0.056 ns of setup slack at the slow
corner (TNS -0.213 ns), 0.8% of the period, with scan flops, every clock
gate, the spares, the 5% derate and 250 ps of uncertainty in. Release 2.1
kept -0.071 ns. The RTL of release 2.2 is frozen at commit e6f20c6.

2 Runs
======

In run 49 the spare clusters were placed on their grid and fixed before the
incremental placement, and the gate placement, the clock tree stage and the
gating checks found the 147 functional gates and no spare one. The clock
tree builder took 8,932 sinks of ``clk``, the 8,792 of release 2.1 and the
140 spare clock pins. Run 49 passed sign-off, but its revision cells were not
as section 18.4 of the specification wants them. The open tie of each pair
has no net, so the placer had put it anywhere, up to 980 um from the tie in
use, and the repair of the detailed placement stage then removed six of the
tie-low cells in use, whose loads it moved onto bit 0's::

    Removed 6 tie cells whose loads a neighbour serves

All zero bits of the revision then hung on one net, so no bit but bit 0
could be flipped alone, and a flip of bit 0 drew 1,047 um of new wire (record
Metal-only ECO Trial, section 3). The detailed placement stage now puts each pair
on a free site where the placer left the tie in use, with the open tie
abutting it, and fixes both (``flow/revision_cells.tcl``). Fixed cells are
not removed by repair, and in run 50 each bit drives its read gate from its
own tie, with its open tie beside it, as the final DEF shows.

Run 50 is the layout of release 2.2. Its placed design keeps +0.048 ns of
setup slack at the slow corner. The trunk rounds stopped after six rounds
with 18 width and spacing faults (run 49: 7) and kept seven trunks on their
first wire. The first global route ended with an overflow of 3, and the
detailed route and both passes of the two-cut vias with no marker of the
router's check.

3 Sign-off
==========

``signoff run signoff/leros_ime.toml -D build=build/flow49 -j 6`` passed
every check of run 49 but the record, which held the figures of release
2.1::

    fail cell_area_um2: 1.0629e+06, recorded as 1.031e+06 (within 2.06e+04)
    fail excepted_endpoints: 806, recorded as 810 (within 0.02)
    SIGNOFF FAIL leros_ime (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second run with ``--record`` passed. Run 50 was signed off with
``--record``, which wrote release 2.2's figures to ``runs/signoff.csv``::

    SIGNOFF PASS leros_ime: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are given beside release 2.1's (run 48) in the table below.

==================================  =================  =================  =================
Figure                              Release 2.1        Run 49             Run 50 (2.2)
==================================  =================  =================  =================
setup, func and mbist, slow         +0.156 ns          +0.194 ns          +0.122 ns
hold, fast                          +0.098 ns          +0.110 ns          +0.110 ns
``clk`` port skew, func, slow       0.237 ns           0.396 ns           0.141 ns
``clk`` port skew, shift, slow      1.020 ns           0.813 ns           1.140 ns
power, peak workload                105.6 mW           106.8 mW           107.9 mW
registers (sequential)              33.7 mW            34.3 mW            34.5 mW
macros                              41.9 mW            41.9 mW            41.9 mW
clock network                       12.4 mW            12.4 mW            13.6 mW
combinational                       17.6 mW            18.1 mW            17.8 mW
IR drop at peak, VDD and VSS        0.73%, 0.70%       0.76%, 0.72%       0.74%, 0.72%
cell area                           1,031,000 um2      1,062,900 um2      1,041,200 um2
die area                            4,315,242 um2      4,315,242 um2      4,315,242 um2
==================================  =================  =================  =================

The ``clk`` port skew of run 50 keeps 0.359 ns of its 0.5 ns bound, at
``u_cur_ingest/valid_q`` (2.230 ns against a mean of 2.089 ns). No scan chain
ends on a register that the tree clocks late: the stitch keeps chain ends off
the collar read registers and the divider as before, and the 16 chain ends
are among the 393 port registers within that figure. In shift every register
counts, and the skew of ``clk`` is 1.140 ns against 1.2 ns, at
``u_collar_win_6/read_q[24]``, which hangs two buffers late by design
(section 14.2 of the specification). That margin is 0.060 ns, against 0.180
ns in release 2.1.

``scripts/power_by_unit.py`` gave the power by unit of run 50 beside release
2.1's. Every unit of the function is within 4% of release 2.1, and the spares
draw 0.82 mW in their clock pins::

    group                           cells        mW  ref cells    ref mW     diff
    macros                           2389     42.07       2389     42.07    +0.0%
    lanes                            2052     13.39       2052     13.29    +0.7%
    clock tree                       1883     13.24       1951     11.99   +10.4%
    logic without a unit name       27103     11.34      26981     11.00    +3.1%
    u_window_read                     680      7.73        680      7.80    -0.9%
    u_tracker                        2063      7.45       2063      7.42    +0.4%
    repair buffers                  10309      5.80      10652      5.93    -2.2%
    spare cells                      1256      0.82          0      0.00      new
    hold cells                       6023      0.63       6356      0.67    -5.8%
    u_correction                     1831      0.42       1831      0.42    +0.7%
    MBIST collars                    1120      0.19       1120      0.24   -22.3%*
    total                          199140    107.85     199399    105.62    +2.1%

Buffers of the tree that feed spare clock pins only draw 0.44 mW (``make
check-spares``), so the spares cost 1.26 mW in all, against the plan's
estimate of well under 1 mW. The tree of run 50 draws 1.25 mW more than
release 2.1's with fewer cells; the cause was not traced. Neither was the
collars' 0.05 mW less, seen in runs 49 and 50 alike.

4 Own checks
============

``make own-checks`` on runs 49 and 50 with their sign-off folders ended OWN
CHECKS OPEN, missing only the four clock rule rows listed in
``signoff/pending``. The figures of run 50 are given beside release 2.1's in
the table below.

=======================================  =====================  =====================
Figure                                   Release 2.1 (run 48)   Release 2.2 (run 50)
=======================================  =====================  =====================
supply EM, IR run's rows, worst          41.3% (Metal1)         42.1% (Metal5)
supply EM, bound, worst                  49.1% (Via4 array)     52.0% (Via4 array)
solved network, worst                    43.2% (Metal5)         44.6% (Metal5)
worst tap at 1.25 times peak             31.5 mA                32.3 mA
reset crosstalk, worst net               0.205                  0.173
cells without a function                 0 of 55,396            0 of 54,774
scan chains, shift simulation            pass                   pass, 124 spares apart
gating report                            147 gates, 65.9%       147 gates, 65.9%
=======================================  =====================  =====================

The worst tap is the south end of the middle VSS trunk with the macro supply
ports joined. Every tap's current at 1.25 times peak, with the macro ports
apart and joined, is given in the Leros-IME Integration Notes, section 4.
The IR run's current file holds 102,702 (VDD) and 110,631 (VSS) Metal1
nodes that do not balance, as in release 2.1 (100,855 and 108,888). The dead
cell check knows the three states of section 18.3 and found 1,256 unused
spares, no used spare and no retired cell.

The clock rule was judged again on run 50: 11 narrow wire pieces (18.2 um on
7 nets, trunks that the rounds keep on their first wire or left where they
stopped), six spacing pieces, 21 pin accesses up to 4.97 um past their pins
and 213 of 4,015 trunk layer changes with one cut. Run 49 had 4, three, 39
and 206 of 4,170, and release 2.1 18, two, 53 and 219 of 4,405. The rounds
do not converge, so the figures move from run to run. The pending rows carry
run 50's figures.

5 Spare cells
=============

``make check-spares`` reads the final DEF and gives the figures below. The
grid is the same in runs 49 and 50.

==========================================  ==============================================
Item                                        Run 50
==========================================  ==============================================
clusters                                    62: 42 on the east grid, 20 in the channels
east grid                                   6 columns by 7 rows, pitch about 182 by 230 um
channel grid                                5 columns in each of the 4 channels, pitch 287 um
cells                                       1,256 (124 each of nand2, nor2, inv, dff, diode;
                                            62 each of the other ten; 16 clock gates)
area                                        18,155 um2
start with and without the spares           53.36%, 52.92%
farthest register to a spare flop           154.7 um (``u_window_read/window_row[24]``)
farthest register to a cluster centre       163.9 um (``g_lane[2].u_lane/difference_q[15][4]``)
spare clock pin power                       0.82 mW, and 0.44 mW in the tree buffers
                                            that feed spares only
revision pairs                              8, abutting, at x 1,841.8 to 1,851.8 um and
                                            y 1,564.9 to 1,602.7 um, beside the register
                                            file's read multiplexer
==========================================  ==============================================

6 Placement power estimate
==========================

The estimate of record Power Estimate before Detailed Routing (section 5)
ran on the placed and clock tree databases of runs 49 and 50 with each run's
sign-off activity, after that sign-off. On run 50 it gave 94.9 mW as placed
and 103.2 mW after the tree, against 107.9 mW at sign-off, with every unit
of the function within 14% as placed. The clock tree, the hold cells, the
port buffers and the fill are not yet there at placement, which accounts for
the rest. The estimate made during run 49, before detailed routing, had only
run 48's activity and read the combinational logic high.

7 Not run
=========

The full decks, the stricter antenna deck, the release run and the views
ran on the release build (record Release 2.2), not in the working copy. The
layout tool's own antenna check reads one clock net of run 50,
``clknet_0__00961_``, at a cumulative ratio of 200.12 on Metal4 against 200;
sign-off's antenna check passes it. The revision pairs were first read from
the final DEF by hand. After the release commit the own check
``check-revision-pairs`` was added: it passes on run 50 (8 pairs abut and
are fixed, each bit on a net of its own with one load) and fails on run 49::

    revision_pairs: FAIL bit 0: net _04263_ of its low tie has 7 loads, so the bit cannot be flipped alone
