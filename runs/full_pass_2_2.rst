.. ============================================================================
.. full_pass_2_2.rst
.. Full pass of the ECO-ready release 2.2
.. ============================================================================

=============================
Full Pass of Release 2.2
=============================

1 Netlist
=========

Release 2.2 adds the revision cells of the Leros-IME Specification, section
18.4, to the RTL of release 2.1 and sets the layout revision to 4 (commit
e6f20c6). The layout adds the 62 spare clusters of section 18.3 after the
scan swap. Run 49 was built with ``make gds`` in the working copy from an
empty layout folder, at four threads. Its netlists are compared with release
2.1's in the table below. The starting utilization is measured on the scan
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

2 Stages
========

The spare clusters were placed on their grid and fixed before the
incremental placement, and the gate placement, the clock tree stage and the
gating checks found the 147 functional gates and no spare one. The clock
tree builder took 8,932 sinks of ``clk``, the 8,792 of release 2.1 and the
140 spare clock pins. The trunk rounds stopped after six rounds with 7 width
and spacing faults (release 2.1: 20) and kept four trunks on their first
wire. The first global route ended with an overflow of 1, and the detailed
route and both passes of the two-cut vias with no marker of the router's
check.

3 Sign-off
==========

``signoff run signoff/leros_ime.toml -D build=build/flow49 -j 6`` passed
every check but the record, which held the figures of release 2.1::

    fail cell_area_um2: 1.0629e+06, recorded as 1.031e+06 (within 2.06e+04)
    fail excepted_endpoints: 806, recorded as 810 (within 0.02)
    SIGNOFF FAIL leros_ime (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The spares add 3% of cell area, and four fewer endpoints are excepted. A
second run with ``--record`` wrote release 2.2's figures to
``runs/signoff.csv``. Its main figures are given beside release 2.1's (run 48)
in the table below.

==================================  =================  =================
Figure                              Release 2.1        Release 2.2
==================================  =================  =================
setup, func and mbist, slow         +0.156, +0.156 ns  +0.194, +0.194 ns
hold, fast                          +0.098 ns          +0.110 ns
``clk`` port skew, func, slow       0.237 ns           0.396 ns
power, peak workload                105.6 mW           106.8 mW
registers (sequential)              33.7 mW            34.3 mW
macros                              41.9 mW            41.9 mW
clock network                       12.4 mW            12.4 mW
combinational                       17.6 mW            18.1 mW
IR drop at peak, VDD and VSS        0.73%, 0.70%       0.76%, 0.72%
cell area                           1,031,000 um2      1,062,900 um2
die area                            4,315,242 um2      4,315,242 um2
==================================  =================  =================

The ``clk`` port skew keeps 0.104 ns of its 0.5 ns bound, at
``u_ref_ingest/window_a_din[14]`` (2.553 ns against a mean of 2.156 ns),
inside the clock tree stage's guard of 0.40 ns. No scan chain ends on a
register that the tree clocks late: the stitch keeps chain ends off the
collar read registers and the divider as before, and the 16 chain ends are
among the 393 port registers within the figure above. In shift every
register counts, and the skew of ``clk`` is 0.813 ns against 1.2 ns.

``scripts/power_by_unit.py`` gave the power by unit beside release 2.1's.
Every unit of the function is within 2% of release 2.1, and the spares draw
0.82 mW in their clock pins::

    group                           cells        mW  ref cells    ref mW     diff
    macros                           2389     42.06       2389     42.07    -0.0%
    lanes                            2052     13.31       2052     13.29    +0.1%
    clock tree                       1970     12.06       1951     11.99    +0.5%
    logic without a unit name       27201     11.21      26981     11.00    +1.9%
    u_window_read                     680      7.68        680      7.80    -1.6%
    u_tracker                        2063      7.42       2063      7.42    -0.1%
    repair buffers                  10559      5.92      10652      5.93    -0.2%
    hold cells                       8708      0.92       6356      0.67   +36.9%*
    spare cells                      1256      0.82          0      0.00      new
    u_correction                     1831      0.42       1831      0.42    +0.6%
    MBIST collars                    1120      0.19       1120      0.24   -22.3%*
    total                          201063    106.76     199399    105.62    +1.1%

The tree has 19 cells more than release 2.1's, and 21 of its buffers feed
spare clock pins only and draw 0.41 mW, so the spares cost 1.22 mW in all,
against the plan's estimate of well under 1 mW. The hold repair added 2,352
delay cells more than in release 2.1, for 0.25 mW. The collars' 0.05 mW less
was not traced.

4 Own checks
============

``make own-checks`` on run 49 with its sign-off folder ended OWN CHECKS
OPEN, missing only the four clock rule rows listed in ``signoff/pending``.
Its figures are given beside release 2.1's in the table below.

=======================================  =====================  =====================
Figure                                   Release 2.1 (run 48)   Release 2.2 (run 49)
=======================================  =====================  =====================
supply EM, IR run's rows, worst          41.3% (Metal1)         45.0% (Metal1)
supply EM, bound, worst                  49.1% (Via4 array)     51.5% (Via4 array)
solved network, worst                    43.2% (Metal5)         44.1% (Metal5)
worst tap at 1.25 times peak             31.5 mA                32.0 mA
reset crosstalk, worst net               0.205                  0.176
cells without a function                 0 of 55,396            0 of 57,894
scan chains, shift simulation            pass                   pass, 124 spares apart
gating report                            147 gates, 65.9%       147 gates, 65.9%
=======================================  =====================  =====================

The worst tap is the south end of the middle VSS trunk with the macro supply
ports joined. Every tap's current at 1.25 times peak, with the macro ports
apart and joined, is given in the Leros-IME Integration Notes, section 4.
The IR run's current file holds 102,849 (VDD) and 111,061 (VSS) Metal1
nodes that do not balance, as in release 2.1 (100,855 and 108,888). The dead
cell check knows the three states of section 18.3 and found 1,256 unused
spares, no used spare and no retired cell.

The clock rule was judged again on run 49: 4 narrow wire pieces (24.1 um on
3 nets, all trunks that the rounds keep on their first wire), three spacing
pieces on Metal3, 39 pin accesses up to 14.19 um past their pins and 206 of
4,170 trunk layer changes with one cut. Release 2.1 had 18, two, 53 and 219
of 4,405. The pending rows carry these figures.

5 Spare cells
=============

``make check-spares`` reads the final DEF and gives the figures below.

==========================================  ==============================================
Item                                        Run 49
==========================================  ==============================================
clusters                                    62: 42 on the east grid, 20 in the channels
east grid                                   6 columns by 7 rows, pitch about 182 by 230 um
channel grid                                5 columns in each of the 4 channels, pitch 287 um
cells                                       1,256 (124 each of nand2, nor2, inv, dff, diode;
                                            62 each of the other ten; 16 clock gates)
area                                        18,155 um2
start with and without the spares           53.36%, 52.92%
farthest register to a spare flop           154.2 um (``u_window_read/window_row[24]``)
farthest register to a cluster centre       160.8 um (``u_collar_win_5/read_q[24]``)
spare clock pin power                       0.82 mW, and 0.41 mW in 21 tree buffers
==========================================  ==============================================

6 Placement power estimate
==========================

The estimate of record Power Estimate before Detailed Routing (section 5)
ran on run 49's placed database with run 49's sign-off activity, after that
sign-off, and gave 94.8 mW against 106.8 mW at sign-off, and 102.2 mW on the
clock tree stage's database. The units of the function read within 14% of
sign-off as placed. The clock tree, the hold cells, the port buffers and the
fill are not yet there at placement, which accounts for the rest. The
estimate made during the run, before detailed routing, had only run 48's
activity and read the combinational logic high.

7 Not run
=========

The full decks, the stricter antenna deck, the release run and the views
ran on the release build (record Release 2.2), not in the working copy.
