.. ============================================================================
.. power_estimate.rst
.. Power estimate before detailed routing
.. ============================================================================

=======================================
Power Estimate before Detailed Routing
=======================================

1 Estimate
==========

``make power-estimate`` reads one stage of a layout folder as DEF, at the
typical corner (1.20 V, 25 C) that sign-off's power run uses, with wires
estimated from placement. Every pin that the workload's activity names takes
its transition density and duty, and the power is summed by sign-off's
groups (sequential, macro, clock, combinational) and by unit, beside the
instance power of a sign-off run. The estimate runs in sign-off's own timer,
because the layout tool gave the registers of run 48's final database 24.0 mW
where sign-off gives 33.7 mW, on the same parasitics and activity
(Leros-IME Tool Notes, section 3). The make variables are listed in the
table below.

==================  ==================================================================
Variable            Meaning
==================  ==================================================================
``FLOW``            layout folder, such as ``build/flow49``
``POWER_STAGE``     stage to read, ``3_3_place_detail`` (default) or ``4_1_cts``
``POWER_SIGNOFF``   sign-off output whose activity and instance power are used
``POWER_NETLIST``   synthesized netlist of the sign-off run, when it is not ``FLOW``'s
``POWER_DIR``       output folder, ``build/power/<flow folder>``
==================  ==================================================================

Before the tree stands, every pin of a clock net is given a slew of
0.041 ns, the median of run 48's 9,026 clock pins at the typical corner
(tenth percentile 0.033 ns, ninetieth 0.051 ns). Each gated net then keeps
its wire and pin load on its gate. The test clock ``tck`` is removed, since
the timer gives the pins on a clock source's net the clock's rate whatever
activity is set, and the workload holds ``tck`` still. The estimate stops
when fewer than 95% of the pins of registers, clock gates and macros are
named by the activity. ``make power-estimate-fail`` applies
``tests/cases/power_names/raw_names.patch``, which takes the activity's names
raw as the first version of the script did, and must see the estimate stop.
On run 48's placed database it stopped as it must::

    power_estimate: 115484 of 179114 pins annotated, 552 of 58778 pins of registers, clock gates and macros
    Error: raw_names.tcl, 124 power_estimate: the activity names too few pins of registers, clock gates and macros

2 Cause of the high correction figure
=====================================

On run 48's placed database the first estimate read the correction at
5.26 mW, against 0.42 mW at sign-off. The activity file writes each name with
Tcl's escapes (``\[``, ``\]``, ``\$``), and the script undid only ``\$``. Every
pin of an instance with an index in its name was left unannotated: 56,936 of
the 179,114 pins, among them 8,663 of the 9,026 clock pins and 1,814 of the
correction's 1,831. These pins took the timer's own activity, carried from
the ports at its default rate. The enables of the correction's gates then
read as nearly always on, so the gated clocks ran at the full rate. The
table below gives the activity of a few pins as the first estimate read it
and as the workload gives it: the enable and output of the first candidate
gate (``u_correction/g_candidates[0].u_candidates_clock_gate/u_cell``), the
clock pin of one register behind it (``group_vector[40]``), and that of a
lane register (``g_lane[0].u_lane/block_sad_q[0][0]``).

===========================  ==========================  ==========================
Pin                          First estimate (1/s, duty)  Workload (1/s, duty)
===========================  ==========================  ==========================
gate ``GATE``                9.61e3, 0.999               3.11e5, 0.0017
gate ``GCLK``                2.998e8, 0.500              5.09e5, 0.0008
candidate register ``CLK``   2.998e8, 0.500              5.09e5, 0.0008
lane register ``CLK``        2.71e7, 0.030               1.81e7, 0.030
===========================  ==========================  ==========================

The correction's 1,797 registers of drive 1 read 4.54 mW against 0.34 mW at
sign-off, and its 21 clock gates 0.71 mW against 0.05 mW. With the names read
through Tcl's substitution the correction fell to 0.30 mW, and three more
faults showed, each fixed in the estimate:

- The layout tool gave the registers 29% less power than sign-off's timer
  on identical inputs. The estimate now runs in sign-off's timer.
- Without the tree, a gate or the clock port drives all its sinks, and the
  clock pins timed at 1.496 ns at the median and 13.04 ns at most. The power
  tables read that far out gave the registers 28.0 mW in place of 33.5 mW.
  Every clock-net pin now takes the tree's slew.
- The TAP's 146 registers read 0.16 mW at the rate of ``tck``, where sign-off
  gives them none. The estimate removes ``tck``. The core clocks stay, because
  the timer stopped with a fault when it carried activity through
  unannotated cells with no clock defined.

A tie output that the activity does not name counted as an input toggling at
the default rate, which gave release 2.2's spare clusters 0.10 mW on their
tie nets. Tie outputs are now held at their level.

3 Before and after on run 48
============================

Each step was run on run 48's database after detailed placement
(``3_3_place_detail``) with the activity of run 48's sign-off. The figures in
mW are given in the table below, by sign-off's groups and for the units that
moved, with sign-off's figures of the final layout in the last row. The macros
read 41.7 to 41.9 mW in every row.

====================================  ======  ==========  =====  =============  ==========  =====  ===========  =======
Step                                  Total   Sequential  Clock  Combinational  Correction  Lanes  Window read  Tracker
====================================  ======  ==========  =====  =============  ==========  =====  ===========  =======
first estimate                        91.46   31.20       3.04   15.36          5.26        10.75  5.45         7.55
names through Tcl's substitution      82.47   23.31       1.94   15.36          0.30        9.83   5.54         4.81
sign-off's timer                      87.58   28.02       1.30   16.55          0.43        10.86  5.26         7.02
clock nets at the tree's slew         93.85   33.54       2.05   16.55          0.43        13.75  6.82         7.66
``tck`` removed, ties held (final)    93.69   33.39       2.05   16.55          0.43        13.75  6.82         7.66
sign-off, final layout of run 48      105.62  33.71       12.40  17.63          0.42        13.29  7.80         7.42
====================================  ======  ==========  =====  =============  ==========  =====  ===========  =======

4 Release 2.1 (run 48)
======================

The fixed estimate was made on run 48's placed database (173,710 of 179,114
pins annotated, the rest on cells that later repairs replace) and on its
clock tree database (185,627 of 185,627). Sign-off's groups are compared in
the table below.

=============  ===========  ===========  ===========  =========================
Group          Placed (mW)  Tree (mW)    Sign-off     Placed / tree difference
=============  ===========  ===========  ===========  =========================
sequential     33.39        33.68        33.71        -1.0% / -0.1%
macro          41.71        41.71        41.88        -0.4% / -0.4%
clock          2.05         8.93         12.40        -83.5% / -27.9%
combinational  16.55        16.77        17.63        -6.2% / -4.9%
total          93.69        101.09       105.62       -11.3% / -4.3%
=============  ===========  ===========  ===========  =========================

By unit, every unit of the function is within 13% of sign-off at both
stages. The lines below differ by more than 20%, in mW as placed, after the
tree, and at sign-off.

==========================  ======  ======  ========
Group                       Placed  Tree    Sign-off
==========================  ======  ======  ========
clock tree                  0.00    8.53    11.99
repair buffers              4.69    4.95    5.93
hold cells                  0.00    0.15    0.67
``u_lane_clock_gate``       0.69    0.01    0.01
``u_window_clock_gate``     0.46    0.01    0.01
``u_tracker_clock_gate``    0.33    0.01    0.01
``u_clock_reset``           0.08    0.05    0.05
port buffers                0.00    0.02    0.02
fill, decap and diodes      0.00    0.00    0.01
==========================  ======  ======  ========

The placed database has no tree, so the 1,951 tree cells of sign-off are
missing, and each top gate and the register file's clock multiplexer
(``u_clock_reset``) drive their whole gated net, whose load sign-off puts on
the tree's buffers. After the tree, its cells read the same internal power as
at sign-off (4.57 against 4.59 mW) and 3.97 against 7.41 mW of switching: the
estimate prices the tree's wires from placement, while sign-off extracts the
routed trunks at double width and spacing. Repair adds 1,217 buffers after
placement and hold repair 5,595 delay cells after the tree, and the port
buffers and fill come later still. The timer gives the macros' outputs no
switching on the kit's typical model (0.18 mW at sign-off), which leaves the
macro group 0.4% low.

5 Release 2.2 (runs 49 and 50)
==============================

Run 49 was the first layout of release 2.2, with the spare clusters and
revision cells, and run 50 is the released one (record Full Pass of Release
2.2). Run 49's estimate was first made before it had a sign-off, on run 48's
activity moved onto run 49's netlist (``POWER_NETLIST`` set to run 48's
synthesized netlist). Synthesis built part of the logic differently, so only
9,078 of 29,376 numbered cells were paired, and the timer carried activity
through the rest far above the workload's: the combinational group read 29.7
mW against 17.6 mW. That figure is withdrawn.

Once runs 49 and 50 were signed off, the estimate ran on their placed and
clock tree databases with each run's own activity, which names every pin of
registers, clock gates and macros, for example
``make power-estimate FLOW=build/flow50 POWER_SIGNOFF=build/signoff/r50``.
It was therefore made after sign-off, on databases from before detailed
routing. Run 50's groups are compared with its sign-off in the table below.

=============  ===========  ===========  ===========  =========================
Group          Placed (mW)  Tree (mW)    Sign-off     Placed / tree difference
=============  ===========  ===========  ===========  =========================
sequential     34.00        34.37        34.49        -1.4% / -0.3%
macro          41.71        41.71        41.88        -0.4% / -0.4%
clock          2.05         10.06        13.64        -85.0% / -26.2%
combinational  17.14        17.08        17.84        -3.9% / -4.2%
total          94.90        103.22       107.85       -12.0% / -4.3%
=============  ===========  ===========  ===========  =========================

By unit, every unit of the function is within 14% of sign-off as placed
(the window read is lowest, at -14.0%) and within 5% after the tree. Run 49
gave the same picture (94.8 and 102.2 mW against 106.8 mW). The lines over
20% are those of section 4, with the same causes: the tree cells and hold
cells that do not yet exist as placed (the tree's cells read 9.66 against
13.24 mW after the tree, for the wire pricing given there), the three engine
gates that drive their whole gated net before the tree (0.69, 0.46 and 0.33
mW against 0.01 mW), ``u_clock_reset`` (0.08 against 0.05 mW) for the same
reason, and the port buffers and fill. The spare cells read 0.83 mW as
placed against 0.82 mW at sign-off, all from their clock pins on ``clk``:
0.79 mW in the 124 flip-flops and 0.04 mW in the 16 gates.

6 Not run
=========

The macro figures rest on the kit's
typical SRAM model. ``make power-estimate-fail`` was run by hand on run 48's
placed database and is not in CI, which has no sign-off activity.
