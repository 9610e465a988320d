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
20. The per-layer figures of run 12 are given in the table below.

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

The fix that is proposed, and not yet tried, has three parts:

- Route the trunk nets first in the detailed route, so that the window read
  nets give way in the strip. The router offers this only through an option
  of its own, so it belongs in the layout hooks, fed with the trunk nets of
  the clock rule's walk.
- Cut the global-routing capacity of Metal2 and Metal4 in the strip
  (``set_global_routing_region_adjustment``), so that fewer signal nets
  change layers there. This is the portable part of the fix.
- Give the rule its own vias (``create_ndr -via``), so that stacked vias on
  trunks are drawn under the rule. Its effect on the Metal3 patches is not
  known.

The table below compares the check on rule names alone with the check on the
drawn wires, both on run 12.

===============================  ================  ==========================
Figure (run 12)                  Rule names only   With drawn wires
===============================  ================  ==========================
Trunk nets on ``clock_trunk``    320 of 320        320 of 320
Narrowest trunk wire             not measured      0.200 um (Metal4, Metal5)
Smallest trunk clearance         not measured      0.215 um (Metal5)
Narrow wire away from pins       not measured      66.0 um on 5 nets
Verdict                          pass              fail, 48 faults
===============================  ================  ==========================

On its bad input (a trunk wire on Metal3 with a signal wire 0.21 um beside it)
the check fails as it must, with ``clock_ndr: FAIL Metal3 wire of clk_trunk
is 0.210 um from data (wire) at (45.500, 20.305), under 0.420 um``. With the
signal wire moved to 0.42 um the same layout passed. No layout was routed
with the fix, and sign-off was not run again.
