.. ============================================================================
.. clock_rule.rst
.. Trunk rule after the ECO, and the sign-off of run 12
.. ============================================================================

==========================
Trunk Rule after the ECO
==========================

1. Cause
========

In run 11 the own clock-rule check found 318 of 320 trunk nets on the doubled
rule. The two others, ``net24757`` and ``net24758``, lay on the forwarded lite
clock, between the buffer after ``u_clock_reset/u_lite_buf`` and the
``axil_aclk`` port. In the shift mode that path is timed as data, and the
ECO's first round (shift) put two hold cells on it, ``hold24971`` and
``hold24972``. The clock tree stage had assigned the rule before, so the nets
that the hold cells created stayed on the default rule.

2. Fix
======

Each ECO round now walks every clock from its root (``clk``, ``tck`` and
``u_clock_reset/u_lite_buf/X``) through buffers, inverters, delay cells, clock
gates and the test clock multiplexer. Every net that leads on to a further
tree cell is a trunk. A trunk net without the trunk rule gets it, and its
wires are removed before the incremental global route, so that the global and
detailed routes of the round lay it out anew on the rule. The walk is the one
that the own check makes, in the layout's database instead of the DEF.

In run 12 the first round (shift) gave the rule to ``net24757`` and
``net24758``. The func and mbist rounds found none to change. Each round's
router log reports no antenna violation.

3. Results of run 12
====================

Run 12 is the layout of commit 90c1a94, built from a clean build folder with
``make gds`` and judged with ``signoff run signoff/leros_ime.toml -j 8
--record`` and ``make own-checks``. Apart from those two nets the layout is
that of run 11: the recorded figures are equal to the last digit except the
wire length, which the record gives as 4.17658e+06 um against 4.17657e+06 um.

=============================  =====================================================
Figure                         Run 12
=============================  =====================================================
Sign-off verdict               SIGNOFF PASS, 29 passed; N/A frozen, rebuilt, levels,
                               faults, record
Setup, func, slow              +0.273 ns, TNS 0
Hold, fast                     +0.112 ns
Power, peak workload           130.09 mW
Static IR drop                 VDD 1.02%, VSS 0.99% (at most 1.6%), six taps a rail
Clock trunks (own check)       320 of 320 on ``clock_trunk``, 1,160 leaf nets on
                               the default rule: pass
Supply EM (own check)          Metal1 51.1%, Metal5 53.8%, TopMetal1 34.0%: pass
Tap currents, VDD at 1.25      16.8 to 30.6 mA; the south tap at W/2 is the largest
Utilization (own check)        54.4% placed, 56.1% final: pass
``clk`` insertion and skew     mean 2.084 ns, latest 2.155 ns, skew 1.009 ns
Scan shift, MBIST, four-state  pass
=============================  =====================================================

The sign-off run took 17 minutes at eight cores. The lines of its summary
for the layout checks were::

    PASS  antenna      1 of 1 items passed, 159 s
    PASS  slack        63 of 63 items passed, 336 s
    PASS  ir           2 of 2 items passed, 958 s
    PASS  drc          3 of 3 items passed, 968 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  routing      6 of 6 items passed, 1004 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  lvs          10 of 10 items passed, 1027 s
    SIGNOFF PASS leros_ime: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A second run on the same layout with the release bars (``--release``, in
its own output folder) gave ``SIGNOFF PASS leros_ime: 30 passed; not
applicable: frozen, rebuilt, levels, faults``. Its record check compared the
figures with those written by the first run and passed 17 of 17; its drc
note was that the kit's extra rules are not run in a release of over 10,000
cells.

The own clock-rule check printed::

    root                         trunk nets  on rule  leaf nets  default
    u_clock_reset/u_lite_buf/X            7        7         12       12
    clk                                 289      289       1123     1123
    tck                                  24       24         25       25
    clock_ndr: PASS 320 trunk nets on clock_trunk, 1160 leaf nets on the default rule

4. Stricter antenna deck
========================

The kit's antenna deck takes a gate as protected by any diode on its net,
even one that only a higher metal joins, and the sign-off command's notes say
that its antenna check can pass such nets as well. A
stricter copy of the kit's deck, in which a diode protects a gate only where
the metal up to the layer being judged joins them, was run once with KLayout
on the GDS of run 12, outside the project (the copy is made from the kit's
deck and is not committed, and ``make signoff`` does not run it). It ran for
21 minutes and gave no marker in any of its rules (Ant.a to Ant.i, each metal
and via layer).

The same deck was first seen to fail on a bad input: a single inverter of the
kit with a 600 um Metal1 wire on its input gave markers on Ant.b for Metal1
and every layer above it, and the inverter alone gave none.

5. Density rules
================

The kit's density rules were run once on the GDS of run 12 by the sign-off
command's drc check alone, from a configuration outside the project that
includes the project's and adds ``density = true`` (``--only drc``, in its
own output folder, 20 minutes). The block carries no fill of Activ or metal,
and the check failed on eleven rules, as an unfilled block must:

=============================  =====================================================
Rule                           Markers
=============================  =====================================================
AFil.g, M1.j to M4.j           global density of Activ and Metal1 to Metal4 under
                               35%, one marker each
TM1.c, TM2.c                   global density of TopMetal1 and TopMetal2 under 25%
M1Fil.h to M4Fil.h             coverage under 25% in 2, 19, 12 and 13 windows of
                               800 by 800 um
=============================  =====================================================

The main rules passed in the same run. Fill is left to the chip, which fills
the block's area with the rest of the die.

6. Not checked
==============

The routing check holds the trunk nets to the LEF's spacing, not to the
doubled spacing of their rule, so the doubled spacing rests on the router
alone. The own check reads the rule that each net carries in the DEF, not the
width and spacing of its drawn wires.

7. Drawn wires
==============

The own clock-rule check now also measures the drawn wires of every trunk
net in the routed DEF. A wire segment is drawn at the rule's width, or at the
layer's default width where the router marks it as tapered, and extends half
its width past its end points. Patches come from the DEF and via pads from
the technology LEF. Every trunk wire must be at least twice the layer's
minimum width, and every trunk shape must clear each shape of another net on
its layer by twice the layer's minimum spacing (0.36 um on Metal1, 0.42 um on
Metal2 to Metal5), measured corner to corner. The other nets' wires, patches
and vias, the supply wires and vias, the ports, routing blockages, fill and
the pins and obstructions of the placed cells and macros all count as
neighbours. The trunk shapes are held in a grid of 10 um buckets, and the
check takes about 35 s on the final DEF of run 12 (1.6 million lines, 214,626
components with the fill).

Three kinds of shape are treated apart. Pin access is the tapered wire and
the patches and via pads that reach a cell or port of their net without a
rule-width wire between. The router draws it at the default width and
spacing, because the cells' pins lie closer together than the rule allows, so
its clearance is reported but not judged. Via pads and patches inside a
rule-width wire of their net add no metal. The width of the other via pads
and patches is not judged, because the rule names no via and each via keeps
its default pad, but their spacing is. Via cuts are not measured, because the
rule sets no cut spacing.

On run 12 the check fails. Its report gave::

    drawn  23882 trunk shapes: 4283 wires at the rule's width, 5751 via pads and patches inside them, 13757 pin access, 91 others
    drawn  narrow wire away from pins: 66.0 um on 5 nets
    clock_ndr: FAIL Metal4 wire of clknet_5_2_0_tck at (744.720, 840.630) is 0.200 um wide, under 0.400 um
    clock_ndr: FAIL Metal5 wire of clknet_3_0_0__000918_ is 0.215 um from VSS (wire) at (1525.888, 733.530), under 0.420 um
    clock_ndr: FAIL Metal4 wire of clknet_2_0_0__000919_ is 0.275 um from u_window_read/queue_capture_q[0][28] (via) at (744.003, 589.470), under 0.420 um
    clock_ndr: FAIL and 28 more

It found 48 faults, 15 of width and 33 of clearance, and printed the first
twenty. The per-layer figures of run 12 are given in the table below.

=========  =====  =========  =========  ================================================
Layer      Wires  Narrowest  Clearance  Closest neighbour
=========  =====  =========  =========  ================================================
Metal1         6  0.320 um   0.355 um   pin of ``u_window_read/window_row[143]``
Metal2       502  0.400 um   0.420 um   ``net689``
Metal3     1,718  0.400 um   0.295 um   ``u_correction/candidate[99]``
Metal4     1,627  0.200 um   0.275 um   ``u_window_read/queue_capture_q[0][28]``
Metal5       445  0.200 um   0.215 um   ``VSS``
=========  =====  =========  =========  ================================================

Of the 66.0 um of narrow wire, 62.8 um lies in the strip between the two
macro columns (x 743.15 to 767.52 um) or at its edge. Metal1 to Metal4 are
blocked over the macros, so a trunk that crosses a macro row away from the
logic area must use this strip. ``clknet_5_2_0_tck`` (x 744.72 um),
``clknet_2_0_0_clk`` (x 766.32 um) and ``clknet_2_0_0__000919_``
(x 744.24 um) climb it on Metal4 for 200 to 400 um. Nets of the window read path
(``u_window_read/window_capture_q[4][1]``, ``window_capture_q[4][14]``,
``queue_capture_q[0][28]``, ``net2206`` and ``net496``) change between Metal5
over the macros and the lower layers in the strip. Each change puts a via
stack with a Metal4 pad and patch on the track beside the trunk, 0.48 um
away. A rule-width trunk would pass such a pad at 0.175 um, under even the
LEF spacing, so the router narrows the trunk to 0.2 um for about 10 um around
each stack and keeps 0.275 um. The router's log of run 12 reports a similar
amount (66.5 um on 9 nets) of rule wire that could not keep its rule away
from pins. The check does not count tapered pieces that lie inside a
rule-width wire of the same net.

The rest has two causes. ``clknet_leaf_2_clk`` and ``clknet_3_0_0__000918_``
narrow where they jog past the supply's via stacks from the Metal1 rails to
TopMetal1. They pass the pads of these stacks at 0.385 um on Metal4 (near
2254.7, 861.5 um and 2258.6, 819.9 um) and at 0.215 um on Metal5 (near
1525.9, 733.5 um). Via stacks of six nets between rule-width wires on Metal2
and Metal4 get a default-width patch on Metal3, 0.295 to 0.368 um from a
neighbour, and one Via1 pad of ``clknet_5_6__f__000919_`` lies 0.355 um from
a cell pin.

On its bad input (a trunk wire on Metal3 with a signal wire 0.21 um beside it)
the check fails as it must, with ``clock_ndr: FAIL Metal3 wire of clk_trunk
is 0.210 um from data (wire) at (45.500, 20.305), under 0.420 um``. With the
signal wire moved to 0.42 um the same layout passed.

8. Fix
======

The fix took eight runs, each judged by the drawn-wire check on its final
DEF. Runs 14 to 16 and 20 were built in folders of their own. They are listed
in the table below, with what stopped each one.

====  =================================================  ======  ===========  ==========================================
Run   Change                                             Faults  Narrow wire  Result
====  =================================================  ======  ===========  ==========================================
12    none (the layout before the fix)                   48      66.0 um      check fails
14    signal capacity on Metal2 and Metal4 of the        21      10.6 um      check fails
      strip held back by half, trunks routed first
15    as 14, trunks on Metal4 and Metal5 only            9       6.3 um       check fails
16    as 15, detailed route without timing               12      --           dropped
17    as 15, trunk ECO after the timing ECO              0       0            port skew of ``clk`` 0.535 ns (limit 0.5)
18    as 17, tree built on all layers, keep-outs kept    0       0            one driver at 316 fF (limit 300 fF)
      and widened
19    as 18, limits repaired again after hold repair     0       0            clock slew 224 ps at one register
20    as 19 without the strip hold-back                  0       0            setup -0.321 ns on a macro read path
21    as 20, trunk ECO before and after the timing ECO   0       0            sign-off (section 9)
====  =================================================  ======  ===========  ==========================================

Holding back half the capacity of Metal2 and Metal4 over the strip between
the macro columns moved the window read's layer changes out of the strip, and
routing the trunk nets first let them take its tracks. Keeping the trunks on
Metal4 and Metal5 (``set_routing_layers -clock``) removed the stacks from
Metal2 to Metal4 whose Metal3 patches kept the default spacing. Run 16 routed
without timing, which made it worse, and was dropped.

The last faults sat where a trunk passes a via stack of the supply grid, a
cell or a patch beside a signal wire. The trunk ECO (``trunk_eco.tcl``) takes
them in rounds. The clock rule check lists each trunk with a drawn fault, the
signal nets beside it and a keep-out around each supply shape or cell shape
that crowds it. The ECO removes the listed wires, places the keep-outs, routes
the trunks first again and removes the keep-outs. A trunk rerouted without a
keep-out went back to the stack that it had left, and one that passed a
keep-out closer than the rule's spacing was narrowed by the router, so the
keep-outs are kept across rounds and are as wide as the rule's width and
spacing.

Three later faults came from the changes themselves. In run 17 the tree
builder estimated the clock wires on Metal4 and Metal5 alone and built another
tree, whose port registers in ``u_cur_ingest`` came 0.535 ns late. The tree is
now built on all layers, and the trunks keep to Metal4 and Metal5 from global
routing on. In run 18 hold repair sized the driver of a 1.5 mm net back down
after the limit repair had sized it up, so each timing round now repairs the
limits once more after hold repair. In run 19 the strip hold-back sent a leaf
clock net (``clknet_leaf_201_clk``, 1.9 mm against 0.44 mm in run 13) round
the west edge of the macros, and its last register saw 224 ps of slew. The
hold-back was dropped in run 20, and the trunk ECO then rerouted 41 nets, some
of them on the macro read path, which missed setup by 0.321 ns. In run 21 the
trunk ECO runs before the timing rounds, which repair the signal nets that gave
way, and once more after them. Its rounds were::

    wrote  build/flow/5_2_trunk_1.txt: 22 nets to route again, 5 keep-outs beside supply shapes and cells
    wrote  build/flow/5_2_trunk_2.txt: 12 nets to route again, 4 keep-outs beside supply shapes and cells
    wrote  build/flow/5_2_trunk_3.txt: 9 nets to route again, 4 keep-outs beside supply shapes and cells
    wrote  build/flow/5_2_trunk_4.txt: 1 nets to route again, 1 keep-outs beside supply shapes and cells
    wrote  build/flow/5_2_trunk_5.txt: 1 nets to route again, 0 keep-outs beside supply shapes and cells
    wrote  build/flow/5_2_trunk_6.txt: 1 nets to route again, 1 keep-outs beside supply shapes and cells
    wrote  build/flow/5_4_trunk_1.txt: 0 nets to route again, 0 keep-outs beside supply shapes and cells

The check on run 21's final DEF gave::

    clock_ndr: PASS 320 trunk nets on clock_trunk, 1160 leaf nets on the default rule, 12019 drawn trunk shapes at double width and spacing

Detailed routing of every run above ended without violations.

10. Pin access, spacing tables and via cuts
===========================================

The check now judges the three parts of the clock rule that it only measured
before, as the specification states them in its section on clock structure.
Pin access may keep the default width, spacing and vias within 1.44 um of its
pin, and must keep the single spacing of the table there. Away from pins the
spacing is twice the value of the technology LEF's spacing table for the wider
of the two shapes and their parallel run, and the table is read from the LEF
at run time. Each layer change away from pins needs two cuts on Via2 to Via4
and one on Via1.

The new rules enter the verdict only. The list of nets and keep-outs that the
trunk ECO rounds read is still built from the first spacing of each table, so
that the release 1.0 layout rebuilds unchanged. The script before and after
the change was run with ``--reroute`` on the fourteen stage DEFs of runs 21
and 24 (``5_2_route_detail``, ``5_2_trunk_1`` to ``5_2_trunk_6``,
``5_3_eco``, ``5_4_trunk_1`` to ``5_4_trunk_4``, ``eco_4_repair`` and
``eco_5_trunk_1``). The two versions wrote byte-identical lists on every one,
and the nine lists that the release runs kept were equal to them as well. A
call takes about 38 s on a stage DEF, as before.

Both released layouts fail the check. The figures of the final DEFs of run 21
(release 1.0) and run 24 (release 1.1) are given in the table below.

======================  ============  ============  ===============================  ========  ===========================
Rule                    Run 21        Run 24        Worst, both runs                 Limit     Verdict
======================  ============  ============  ===============================  ========  ===========================
Double width            4,758 wires   4,760 wires   0.400 um                         0.400 um  pass
Double table spacing    12,055        12,077        0.440 um on Metal5, 2.8 um run   0.480 um  fail, one pair of trunks
                        shapes        shapes
Pin access reach        17,316        17,322        3.230 um on Metal3               1.44 um   fail, 5 shapes on 2 nets
                        shapes        shapes
Pin access spacing      17,316        17,322        0.180 um on Metal1               0.180 um  pass
                        shapes        shapes
Via cuts                3,126 layer   3,136 layer   one cut on Via2 to Via4          2 cuts    fail, 3,112 and 3,122
                        changes       changes
======================  ============  ============  ===============================  ========  ===========================

Lines from the report on run 24 were::

    rule                    judged  worst                  limit      verdict
    double width              4760  0.400 um on Metal5     0.400 um   pass
    double table spacing     12077  0.440 um on Metal5     0.480 um   FAIL 2
    pin access reach         17322  3.230 um on Metal3     1.440 um   FAIL 5
    pin access spacing       17322  0.180 um on Metal1     0.180 um   pass
    via cuts                  3136  1 on Via4              2          FAIL 3122
    clock_ndr: FAIL Metal5 wire of clknet_2_1_0__000919_ is 0.440 um from clknet_2_0_0_clk (wire) at (864.960, 715.050), under 0.480 um (run 2.800 um)
    clock_ndr: FAIL pin access wire of net19702 on Metal3 at (1685.880, 1566.390) reaches 3.230 um past its pin, over 1.440 um
    clock_ndr: FAIL pin access via of clknet_7_47__f_clk on Metal4 at (2225.040, 833.490) reaches 2.085 um past its pin, over 1.440 um
    clock_ndr: FAIL Via4 of _000916_ at (1840.080, 1512.210) has 1 cut, under 2

The cut count fails because the trunk rule doubles the width and spacing and
names no via, so the router puts the kit's single-cut vias on the trunks. In
run 21 every layer change of a trunk on Via2 to Via4 has one cut (2,600 on
Via4, 441 on Via3 and 71 on Via2, on 307 of the 320 trunk nets). The 14 on
Via1 need only one. The trunks that climb the strip between the macro columns
change between Metal4 and Metal5 every few micrometres, which makes up much of
the Via4 count. A fix needs a two-cut via in the trunk rule or redundant vias
on the trunk nets. Either changes the routed layout, so it cannot go into the
release 1.0 rebuild, and neither was tried.

The spacing fault is one pair. ``clknet_2_0_0_clk`` and
``clknet_2_1_0__000919_`` run side by side on Metal5 at 0.440 um for 2.8 um
near (864.96, 715.05) um. The rule in the layout holds one spacing, twice the
table's first entry (0.42 um), and the router keeps that value at every run
length. For a run over 1 um the table asks 0.24 um, 0.48 um doubled.

The pin access of two nets reaches too far. ``net19702`` joins the lite
clock buffer (``u_clock_reset/u_lite_buf``, a delay cell) to
``clkbuf_0_net19702``, and the router left a tapered Metal3 piece and its
Via2 pad 3.2 um from the buffer's output pin, over the west half of the cell.
``clknet_7_47__f_clk`` has a Metal4 via pad and patch 2.1 um from its pin. The
other 17,311 pin access shapes of run 21 lie within 1.435 um of their pins.

The figures above stand in ``signoff/pending``.

Each new rule failed on its own bad input in ``tests/cases/clock_ndr``
(``make own-checks-fail``). Every other rule passed on each of them, and the
script before the change passed all four. With the four faults removed, the
inputs are one layout, which passes. The inputs and their lines are listed in
the table below.

===================  ============================================  ==================================================
Bad input            Fault                                         Failure
===================  ============================================  ==================================================
``table_spacing``    a signal wire 0.45 um beside a trunk over a   ``Metal3 wire of clk_trunk is 0.450 um from data
                     10 um run                                     (wire) ... under 0.480 um (run 10.000 um)``
``pin_reach``        tapered access wire 3 um long at a buffer     ``pin access wire of clk_trunk on Metal2 at
                     output                                        (16.000, 13.800) reaches 2.460 um past its pin``
``pin_spacing``      a signal wire 0.15 um beside tapered access   ``pin access Metal2 wire of clk is 0.150 um from
                                                                   near (wire) ... under 0.210 um``
``single_cut``       a single-cut Via2 between two trunk wires     ``Via2 of clk_trunk at (71.040, 20.000) has 1 cut,
                                                                   under 2``
===================  ============================================  ==================================================

11. Not checked
===============

The check reads the parallel-run spacing table and plain ``SPACING`` of each
signal layer, and fails on any other spacing form. Cut spacing, enclosure and
end-of-line rules are left to DRC. Macro obstructions enter the table at
their drawn width. The cut count rests on the LEF's DC current limits, and the
clock's RMS current in the trunks was not computed. Pin access is measured in
plan view from the pin's own shapes on any layer.

12. Trunk ECO on the new rules
==============================

The ECO layout may route its nets again, so it was tried as the place to
bring the trunks onto the new rules, while the release 1.0 stages stay as
they are. Every trial below was made at four threads on copies of the ECO
databases of run 24 (``eco_4_repair`` and ``eco_5_trunk``), and none is a
numbered run.

The router cannot place two-cut vias itself. The kit's technology LEF defines
eight two-cut vias on each of Via1 to Via4 (``Via2_DC1B`` to ``Via4_DC2R``).
With the 24 of Via2 to Via4 added to ``clock_trunk`` in the database, the 308
trunks were routed again from ``eco_4_repair`` in 19 s without a violation,
and not one of those vias was used. The new routes also gave more faults of
the old rules (22 narrow wire pieces and 48 spacing faults). A minimum of two cuts in the rule was
ignored as well, and the router's log says that it does not check it. Both
trials are described in Tool Log Excerpts, section 3.

Routing the offenders again did not mend the spacing and pin access either.
A trial copy of the clock rule check also listed every trunk whose pin
access reaches past 1.44 um, and every trunk off the table spacing with its
neighbour, for the trunk rounds. The rounds with that list did not converge,
from ``eco_4_repair`` (six rounds, 6 min 16 s) or after ``eco_5_trunk``
(stopped after three rounds):

- ``clknet_7_47__f_clk`` kept the same access via, 2.085 um from its pin, in
  every round.
- The pair ``clknet_2_0_0_clk`` and ``clknet_2_1_0__000919_`` came back at
  0.440 um in the second round after ``eco_5_trunk``, because the rule holds
  one spacing of 0.42 um. A rule spacing of 0.48 um on Metal2 to Metal5
  separated them, but the router then tapered other trunks whose wires kept
  0.42 um.
- ``net19702`` came within 1.44 um of its pin in the first round.

The ECO's trunk stage was therefore left as it is, and the trial option was
not kept.

The cuts are now added after routing, in a stage of their own
(``eco_6_cuts``) between the trunk stage and ``finish.tcl``. For each layer
change of a trunk away from pins that has one cut where two are needed,
``trunk_cuts.py`` ranks the kit's two-cut vias of that cut layer. Vias whose
pads stay inside the net's rule-width wires come first, and the narrow upper
pad (``DC1``) before the wide one. A via pad that leaves the wire must keep
the doubled table spacing, so the script judges the swapped DEF with the
clock rule check's own shape analysis and moves each failing via to its next
choice, for up to five tries. A via also fails where its pad joins it to pin
access that then reaches past 1.44 um. What still fails keeps its single cut.
``trunk_cuts.tcl`` then draws the changed nets anew in the database, path by
path as the DEF gives them, and runs the router's own DRC. A second pass
keeps one cut at every via that a router marker touches, and the stage fails
if the second pass leaves a marker.

On a copy of the ``eco_5_trunk`` database of run 24 the passes gave the lines
below. The router's DRC found 69 markers after the first pass and none after
the second. Each pass took about 4 minutes, nearly all of it in the six shape
analyses, and each database step took 4 s. Through make the stage and
``finish.tcl`` took 8 min 12 s, and wrote the same final DEF byte for byte::

    trunk_cuts: 3122 single-cut layer changes away from pins, 3122 with a two-cut via of the kit
    trunk_cuts: try 5: 3122 two-cut vias, 205 off the rule
    trunk_cuts: 2917 of 3122 layer changes get two cuts, 298 nets rewired
    trunk_cuts: 69 router markers, 94 vias kept at one cut
    trunk_cuts: try 5: 3028 two-cut vias, 205 off the rule
    trunk_cuts: 2823 of 3122 layer changes get two cuts, 298 nets rewired

The figures of the clock rule check on the final DEF of run 24 and on the
DEF that ``finish.tcl`` wrote from the second pass are given in the table
below.

=========================  ===============  ===============  =========
Rule                       Run 24           With two cuts    Limit
=========================  ===============  ===============  =========
Double width               4,760 wires,     4,760 wires,     0.400 um
                           pass             pass
Double table spacing       0.440 um, 2      0.440 um, 2      0.480 um
                           faults           faults
Pin access reach           3.230 um,        3.230 um,        1.44 um
                           5 shapes         5 shapes
Pin access spacing         0.180 um, pass   0.180 um, pass   0.180 um
Layer changes with one     3,122 of 3,136   299 of 2,832     none
cut where two are needed
=========================  ===============  ===============  =========

The count of judged layer changes fell by 304. Those are two-cut vias on top
of a via stack from a pin, whose pads leave the rule-width wire and join the
stack's pin access within 1.44 um of the pin. The check counts such a layer
change as pin access, which may keep one cut. The width, spacing and pin
access figures are those of run 24 to the last digit.

The router's DRC of the final database found no marker. The router also
warned that metal lies inside the spacing of the trunk rule at 42 places,
which its check does not count, and these were not traced. The timing of the
flow's own constraints in func, mbist and shift (extracted parasitics, both
corners) gave the same worst setup and hold slack to the picosecond before
and after the swap. This is the flow's view, not the sign-off's.

The sign-off command's frozen check was run alone on the result, with a copy
of the ECO configuration that points at it. It passed, with
``nets_rerouted`` at 750 against 453 in run 24. The ECO's goal of at most 600
rerouted nets does not hold, because every one of the 298 rewired trunk nets
now counts. The goal must be raised with a reason, or the swap dropped.

The full sign-off, GDS, KLayout DRC, LVS and antenna checks were not run on
the result, and the pair of trunks at 0.440 um and the pin access of
``net19702`` and ``clknet_7_47__f_clk`` remain open. The figures in
``signoff/pending`` stay those of run 24.
