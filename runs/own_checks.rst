.. ============================================================================
.. own_checks.rst
.. Own checks on the final layout
.. ============================================================================

==============================
Own checks on the final layout
==============================

1. Run
======

The own checks (``make own-checks``) were run on the final layout (die 2,697.12
by 1,651.86 um) and on the power and IR results of its sign-off run, which
used the peak workload at the typical corner and the six feed points of the
configuration. Start utilization was read from the placed layout of the same
floorplan. Skew and insertion were read at the slow corner with the parasitics
that sign-off extracted. The simulations took the netlist written from the
final layout, the kit's cell models with their timing off and the four-state
simulator from an unknown start.

2. Results
==========

The results of the checks are given in the table below.

==========================  ==========================================================  =======
Check                       Figure                                                      Verdict
==========================  ==========================================================  =======
Supply EM                   Metal1 rails 121.8% (VDD) and 141.5% (VSS), Metal5 67.9%    fail
Six-tap feed                six TopMetal1 taps per rail, at 0.164 to 0.834 W            pass
Clock trunks                3 of 409 trunk nets on the default rule                     fail
Utilization                 54.5% placed, 56.2% final (fill excluded)                   pass
Clock insertion and skew    ``clk`` 1.98 ns mean, 2.06 ns latest                        measured
Scan shift                  16 chains of 543 to 544 flops (8,694), no bit lost          pass
MBIST                       macro 3 fails at 0xA7, all others pass                      pass
Four-state reset, RTL       every control output known, both release orders             pass
Four-state reset, netlist   ``scan_out[15:0]`` unknown after reset                      fail
==========================  ==========================================================  =======

3. Supply EM
============

The run drew 129.2 mW. Each wire and via array is held to 60% of its
DCCURRENTDENSITY at 1.25 times the run's current. The tap currents are given in
the table below.

===========  =========  ==========  ==========  ==============
Tap          VDD x um   VDD mA      VSS mA      VDD at 1.25
===========  =========  ==========  ==========  ==============
south W/6    478.40     17.97       18.04       22.46
south W/2    1350.56    25.92       25.87       32.40
south 5W/6   2222.72    20.19       20.97       25.24
north W/6    478.40     11.21       11.11       14.01
north W/2    1350.56    15.72       15.26       19.65
north 5W/6   2222.72    16.63       16.37       20.78
all                     107.63      107.62      134.54
===========  =========  ==========  ==========  ==============

The taps at W/2 carry the most, not those at 5W/6. Their trunk runs over the
east macro column, and its TopVia1 arrays feed the Metal5 straps over the macros
as well as the logic. The trunk and its TopVia1 arrays stay at 36% and 29% of
the limit.

The macros take 0.21 mA (``u_nv_*``), 2.14 to 2.38 mA (``u_win_*``) and 3.04 to
3.05 mA (``u_cur_*``) each, from their power in the same run. Their Via4 arrays
reach at most 9.5% of the limit. The worst share on each layer is given in the
table below.

=========  ========  ========  ========  ===========================
Layer      VDD       VSS       Over 60%  Worst place (VDD), um
=========  ========  ========  ========  ===========================
Metal1     121.8%    141.5%    3,686     (1403.51, 1508.22)
Via1       20.1%     21.4%     0         (2222.72, 56.70)
Metal2     3.0%      2.8%      0         (1350.36, 207.90)
Via4       20.1%     21.4%     0         (2222.72, 56.70)
Metal5     67.9%     54.4%     1         (1350.98, 18.90)
TopVia1    28.9%     24.8%     0         (1350.56, 18.90)
TopMetal1  36.0%     35.9%     0         (1350.56, 5.00)
=========  ========  ========  ========  ===========================

The Metal5 strap over ``u_cur_3`` next to the south tap at W/2 is a real
overload, because its 3.3 mA is carried on by the rows at both of its ends.

The Metal1 figures are in doubt. At the worst place, 0.37 mA enters the rail at
x = 1403.25 um, where the only other row carries 0.5 uA, and the cells around
are fill cells. No cell of the block draws more than 0.05 mA (55 uW). Over the
rails the current file shows such steps again and again, often between 0.40 mA
and under 1 uA on alternate short segments, which no real current does. Two in
three of the VDD rail segments over the limit lie where decap cells meet the
rail, and most of the others at fill cells. Only 515 of the 3,686 Metal1
segments over the limit have their current carried on at both ends, and 88 rail
segments that end at a Via1 array of a strap exceed it. The check keeps its
verdict on the file as written. Rows in cell and macro pins (76,295 for VDD)
are not judged, because those shapes belong to the cells.

The doubt was settled later. The check now tests every node of the file for
balance and judges the rails and stacks on a second basis that uses no
unbalanced row (run record Supply EM on the Rails and the Stacks).

4. Clock structure
==================

Clock nets are traced from ``clk``, ``tck`` and the lite clock buffer
(``u_lite_buf/X``). A net that drives a buffer, inverter, delay cell, clock gate
or the test clock multiplexer is a trunk, and a net that drives only registers
and macros is a leaf. The trunk counts on the doubled rule are 381 of 384 for
``clk``, 7 of 7 for the lite clock and 18 of 18 for ``tck``, and all 1,188 leaf
nets are on the default rule. The three trunks on the default rule are
``clknet_leaf_0_clk``, which drives the first buffer level and a chain of three
delay cells to the divider flop, and the two nets inside that chain
(``net19582``, ``net19583``). ``axil_aclk`` drives only its port and may keep
either rule.

The arrivals at the register clock pins at the slow corner are given in the
table below. The registers of the lite clock are counted under it, not under
``clk``.

============  =====  ===========  =======  =========  =========
Clock         Sinks  Earliest ns  Mean ns  Latest ns  Spread ns
============  =====  ===========  =======  =========  =========
``clk``       8,632  1.011        1.978    2.064      0.928
``lite_clk``  90     3.082        3.469    3.472      0.006
``tck``       145    1.301        1.483    1.513      0.049
============  =====  ===========  =======  =========  =========

The earliest ``clk`` sink is the divider flop, which the tree builder clocks
early on purpose.

5. Simulations
==============

The scan shift ran at 40 ns with ``test_mode`` and ``scan_en`` at 1, and every
chain returned its pattern unchanged after its own length.

The MBIST run took a stuck-at-0 bit 21 at address 0xA7 of ``u_win_3``. The
status read through the TAP after five polls was
``00000000000000000000a70000000021``, which is done, no refusal, macro 3 failing
and its first failing address 0xA7.

In the four-state run every chain's last flop drives its ``scan_out`` directly.
Those flops have no reset (the tail of chain 0 is
``u_window_read/queue_capture_q[2][10]``), so ``scan_out`` stays unknown after
both resets in either order. Every other control output is known.

6. Checks on bad inputs
=======================

Each check was run on a hand-made bad input (``make own-checks-fail``) and
failed as it must. The inputs and the lines they gave are listed in the table
below.

=========================  ===============================================  ====================================================
Check                      Bad input                                        Failure
=========================  ===============================================  ====================================================
Supply EM                  a Via4 array at 86.8% of its limit               ``VDD Via4 at 86.8% of its limit``
Supply EM                  a current written as ``2.0 mA``                  ``Current '2.0 mA' is not a number``
Supply EM, bound           a rail with 5 mV between its two stacks          ``Metal1 rail ... at 80.1% of its limit on the bound``
Six-tap feed               five VDD points, one off its trunk               ``VDD has 5 feed points, not 6``
Clock trunks               a leaf net on the doubled rule                   ``leaf net clk_leaf of clk has rule CLOCK_2W2S``
Clock trunks, drawn        a trunk wire with a neighbour at 0.21 um         ``Metal3 wire of clk_trunk is 0.210 um from data``
Utilization                a DEF without rows                               ``no ROW statements``
Utilization                a scan netlist at 54.40%                         ``start 54.40%, target 53% +/- 0.5 point``
Utilization                a scan netlist with a ``rebuffer`` cell          ``not the scan netlist before repair``
Clock timing               an arrival report without its end line           ``the timing session did not finish``
Scan chains                ``scan_out[3]`` behind a gate                    ``driven by neither a scan flop nor a buffer``
Scan shift                 chain 5 with its scan enable cut                 ``1 chains did not shift their pattern``
MBIST                      report expected from macro 8, fault in macro 9   ``macro 8 reports no failure``
Four-state reset           ``res_valid`` from a register without reset      ``1 control outputs unknown after reset``
=========================  ===============================================  ====================================================

7. Verdict against the pending list
===================================

The own checks end as the sign-off command does. Every check runs, and each
miss is then held against ``signoff/pending``. A row of an own check has a
key without a colon, followed by its figure, run and cause. The key is the
make target without ``check-``, with underscores for hyphens, so
``check-clock-ndr`` is listed as ``clock_ndr``. Rows whose key has a colon
belong to the sign-off command, and rows of other checks (such as a row of
the hand-off views, ``views/NAME``) are not judged by the own checks.

A key may also name one item of a check as ``CHECK/ITEM``. Only the clock rule
check reports items, one for each row of its rule table, as given below.

===============  ========================
Item             Row of the rule table
===============  ========================
``width``        double width
``spacing``      double table spacing
``pin_reach``    pin access reach
``pin_spacing``  pin access spacing
``via_cuts``     via cuts
===============  ========================

A fault of that check outside its table, such as a trunk on the default rule,
is covered only by the row ``clock_ndr``. The item rows are preferred, because
a row on a whole check covers any failure of it that ends in a verdict line,
one that a missing input causes included.

The verdict lines are given in the table below. ``make own-checks-layout`` and
``make own-checks-sim`` end the same way under their own titles, and
``make signoff`` exits 0 when the sign-off command and the own checks both end
PASS or OPEN.

===================  ==============================================================  ====
Verdict              Condition                                                       Exit
===================  ==============================================================  ====
``OWN CHECKS PASS``  no check misses and no row of these checks stands               0
``OWN CHECKS OPEN``  every miss stands on the list, and the line names their keys    0
``OWN CHECKS FAIL``  a miss without a row, a row under which nothing fails, or a     1
                     failing check that printed no verdict line
===================  ==============================================================  ====

The verdict was run on hand-made inputs by ``make own-checks-open-fail``, which
needs no layout and takes about three seconds in CI. Each case holds a status
list, the logs of three or four checks and a pending list. The results are
given in the table below.

=================  ===========================================================  ====================================================
Case               Input                                                        Result
=================  ===========================================================  ====================================================
listed misses      utilization and the ``via_cuts`` item fail, both listed      ``OWN CHECKS OPEN: utilization, clock_ndr/via_cuts``
unlisted miss      utilization fails without a row                              ``OWN CHECKS FAIL: utilization not listed``
stale row          ``tap_feed`` listed while its check passes                   ``OWN CHECKS FAIL: tap_feed stale``
stale item         ``clock_ndr/spacing`` listed while that rule passes          ``OWN CHECKS FAIL: clock_ndr/spacing stale``
no verdict         ``xcheck_rtl`` listed, its log ends on a make error only     ``OWN CHECKS FAIL: xcheck_rtl unjudged``
=================  ===========================================================  ====================================================

The verdict was also run through make on the release 1.0 layout as the
release 1.2 run rebuilt it (run 26), with the utilization, tap feed and clock
rule checks alone and a pending list of the three failing clock rules. It
gave ``LAYOUT CHECKS OPEN: clock_ndr/pin_reach, clock_ndr/spacing,
clock_ndr/via_cuts``. With the ``pin_reach`` row taken out, a ``tap_feed`` row
added and the placed DEF as the start, it gave ``LAYOUT CHECKS FAIL:
utilization not listed, tap_feed stale, clock_ndr/pin_reach not listed``.

8. Starting utilization
=======================

The specification measures the starting utilization on the scan netlist
before the clock tree and repair. The check reads the DEF that the scan swap
stage writes (``2_2_scan_swap.def``), before the pins, the grid and
placement, and judges it at 53% within 0.5 point. It fails on a start DEF
that holds cells named by repair or the clock tree (``rebuffer``, ``hold``,
``clkbuf_`` and the like), because such a DEF comes from a later stage. The
check of releases 1.0 to 1.2 read the placed DEF and allowed 3 points.

A placed DEF with the repair cells left out would not serve. Timing-driven
global placement already buffers, and it also removes buffers of synthesis,
so that no placed DEF holds the scan netlist. The figures of each stage of
the release 1.0 layout from run 26 are given in the table below, over its
core of 4,282,497 um2 with 1,347,733 um2 of macros. The DEF of the scan swap
stage was written from that run's database, which predates the stage's
``write_def``.

=========================  ======  =============  ============  ===========
DEF                        Cells   Cells (um2)    Repair cells  Utilization
=========================  ======  =============  ============  ===========
scan swap                  47,409  919,767        0             52.95%
first global placement     53,940  970,285        9,427         54.13%
detailed placement         56,161  982,498        9,532         54.41%
final (fill excluded)      62,462  1,064,608      16,070        56.33%
=========================  ======  =============  ============  ===========

The netlist of the release 2.0 tree (commit ee42d31), synthesized and taken
through the scan swap with one thread, has 47,894 cells and 8,710 scan flops.
It starts at 52.88% (924,625 um2 of cells) over the core that the floorplan
script sized for it, 4,297,112 um2 with a die of 2,700.00 by 1,655.64 um. Over
the kept core of 4,282,497 um2 it would start at 53.06%.

9. Not checked
==============

The MBIST bad input was run on the RTL. The scan shift ran the chains alone and
captured nothing. Whether the Metal1 rails carry the currents that the file
gives could not be settled from the file, which holds magnitudes only. The
later record Supply EM on the Rails and the Stacks settles it.

``make signoff`` was not run with the new verdict, because it rebuilds the
whole layout. Its recipe was tried with stand-in targets for the sign-off run
and the own checks, and exited 0 only when both did. The full own checks were
not run on a release 2.0 layout, which does not exist yet.
