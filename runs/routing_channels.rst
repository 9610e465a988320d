=========================
Routing Between Channels
=========================

1 Run
=====

The placed design of the first placement was taken through the clock tree and
global routing. The clock trunks carried the double-width, double-spacing rule
and the leaves the default rule. Timing was read in the flow's constraints at
both corners.

2 Result
========

Global routing ended with overflow on every attempt, and the router dropped
the trunk rule from clock nets, such as ``clknet_6_12__f__000919_``, to
relieve it. In run 4 the tightest area, at (0.0, 763.2) to (28.8, 792.0) um,
needed 138% of what detailed routing can fill, and 0.6% of the die was above
100%. The router's own lines are kept with the tool notes in ``tools/``.

The congestion report put the overflow in two vertical strips, x = 0 to 14 um
and x = 713 to 720 um, from channel 1 down to channel 3. The macros block
Metal1 to Metal4, so a wire between two channels can only run in the die margin
west of the columns (9.6 um) or in the gap between the columns (4.8 um). The
reference stream enters at the mouths of channels 1 and 2 and feeds the window
macros of both, which needs more vertical tracks than the two strips hold.
Lowering the capacity held back on each layer shrank the overflow but did not
remove it.

3 Fix
=====

The die margin west of the columns was widened to 40.32 um and the gap between
the columns to 24 um (``die_margin_x`` and ``column_gap`` in the flow
settings). The core keeps its size, so the die grows by 61 um in width. The
capacity held back was set to 0.3 on Metal1, 0.1 on Metal2 to Metal4 and 0 on
Metal5.

The table below compares the global routes.

===================================  ===============  ===============  ===============
Figure                               Margin 9.6 um,   Margin 9.6 um,   Margin 40.3 um,
                                     high hold-back   low hold-back    low hold-back
===================================  ===============  ===============  ===============
Overflow (gcell edge tracks)         5,955            172              0
Clock nets that lost the trunk rule  58               20               0
Setup WNS after repair, flow         -3.67 ns         -3.11 ns         -1.05 ns
Hold WNS after repair, flow          -1.22 ns         -0.01 ns         -0.04 ns
Global route time                    32 s             34 s             4 s
===================================  ===============  ===============  ===============

The high hold-back was 0.65 on Metal1 and Metal2, 0.5 on Metal3 and 0.15
above. The low one was 0.3 on Metal1, 0.2 on Metal2, 0.1 on Metal3 and Metal4
and 0 on Metal5, and the fix lowered Metal2 to 0.1 as well.

4 Not covered
=============

The runs with the narrow margin were not routed in detail. Timing at global
route rests on wire estimates and the flow's own constraints.
