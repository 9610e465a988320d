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
