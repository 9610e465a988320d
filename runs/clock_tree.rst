==========
Clock Tree
==========

1 Run
=====

The tree was built on the placed design with clusters of at most eight sinks
and a skew bound of 150 ps. Nets from the root to the last buffer level were
given a rule of double width and double spacing, and leaf nets kept the
default rule. The constraints were read again against the built tree, and
setup and hold were repaired at both corners with a hold margin of 0.1 ns.
Repairs aimed at sign-off, with the layout tool's factor on late data.

2 Result
========

The tree reached 8,753 sinks of ``clk`` in 11 levels, with latencies from
1.43 to 2.12 ns, and 146 sinks of ``tck``. The lite clock divider is clocked
1.5 ns before the last register, so that the register file lines up with the
core. 418 clock nets took the trunk rule and 1,221 leaf nets the default.

With the tool's own factor of 1.15 on late data, repair ended 0.63 ns short in
the flow's constraints. Without any factor the same database met setup in the
functional mode with 0.58 ns to spare, so the factor alone made the miss. The
tool picks 1.15 because the fast library, at 1.32 V, is loaded beside the slow
one. Its own rule for a library under 1.2 V gives 1.04, and the slow corner is
at 1.08 V.

One hold miss was left by the repair, from the divider's scan output into the
first stage of the divider reset synchronizer (-0.94 ns). The divider's output
net also drives the lite clock, so the repair leaves it alone.

3 Fix
=====

The factor was set to 1.04. Hold ends that the repair leaves now get delay
cells in front of their pins, one a round, until they meet.

The table below compares the two runs in the flow's constraints.

==============================  ===============  ===============
Figure                          Factor 1.15      Factor 1.04
==============================  ===============  ===============
Setup WNS                       -0.63 ns         +0.04 ns
Hold WNS                        -0.94 ns         0.00 ns
Buffers inserted by repair      3,215            5,598
Buffers removed by repair       731              4,679
Cell area with macros           2,467,795 um2    2,435,061 um2
==============================  ===============  ===============

4 Not covered
=============

Both runs were on the first floorplan, which was later widened for routing.
Port skew and clock slew were first judged by sign-off on the routed layout.
