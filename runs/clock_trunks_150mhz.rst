.. ============================================================================
.. clock_trunks_150mhz.rst
.. Trunk rule built into the 150 MHz layout
.. ============================================================================

==================================
Clock Trunks of the 150 MHz Layout
==================================

1. Cause
========

Releases 1.0 to 1.2 put the trunk rule on after routing, in trunk rounds and
a two-cut via stage of the ECO, and still missed it at 299 of 2,832 layer
changes, at one pair of trunks 0.440 um apart against 0.480 um, and at two
pin accesses. The release 2.0 layout is built new from RTL, so the rule is now
part of the main flow.

The flow of the tree before this change was run first (run A, the 150 MHz
tree with the release 1.2 trunk stages). Its rule held one spacing of
0.42 um, twice the first table entry, and the clock rule check on the
detailed route gave::

    double width              4719  0.200 um on Metal5     0.400 um   FAIL 26
    double table spacing     11713  0.210 um on Metal4     0.420 um   FAIL 42
    pin access reach         19491  1.435 um on Metal4     1.440 um   pass
    via cuts                  2950  1 on Via4              2          FAIL 2949

The trunk rounds then stopped the build after six rounds with 19 narrow
pieces and 37 spacing faults left, most of them on ``clknet_2_0__f_clk``
and ``clknet_4_16__f__000919_`` near (1240, 735) um. Run A has no routed
database after the rounds and no GDS.

2. Fix
======

The clock tree stage now derives the rule's spacing from the technology LEF
for each layer, as the specification's section on clock structure gives it.
Twice the table's value for the doubled width at a long run is 0.48 um on
Metal2 to Metal5 and 0.44 um on Metal1. The kit's two-cut vias are wider
than the trunk on one of their layers, and the router places none of them.
Centred on a layer change, the best of them reach 0.11 um past the trunk's
edges, so the layers around Via2 to Via4 take 0.11 + 0.42 = 0.53 um. The
trunks are routed first at that spacing, which leaves the room for the
centred via beside each layer change.

The two-cut via stage of the ECO is now a stage of the main flow
(``5_5_cuts``, after the last trunk rounds). Where a via stands alone on its
path, ``trunk_cuts.py`` tries each two-cut via of the kit centred on the
layer change as well as at the router's point, ranks them by how far their
pads reach past the net's rule-width wires, and keeps the first that passes
the clock rule check's own shape analysis. The router's check then takes
back the vias that it marks.

``u_lite_buf`` and its output net are marked don't-touch in the clock tree
stage, before the first repair. In run D only the buffer was marked, and the
shift round of the timing ECO put a delay cell (``hold42732``) between the
buffer and the root buffer of the ``lite_clk`` tree, which delays the
register file's clock in every mode. With the net marked as well, the same
round on the same database put its delay cells behind the root buffer, on
the port branch alone.

3. Runs
=======

Run B sized the room for the vias at the router's own points, 0.355 um past
the trunk on Metal4 and 0.365 um on Metal5 (spacing 0.775 and 0.785 um). The
router could not hold that spacing near many pins and narrowed the trunks
there. Its detailed route had 93 narrow pieces (367 um on 34 nets) and 17 pin
accesses past 1.44 um, up to 8.9 um, and run B was stopped after two trunk
rounds.

Run C took the fix with the room on Metal4 and Metal5 only, run D with it on
Metal2 to Metal5 as well, and run E is run D with the lite buffer's output
net marked. In runs C to E the trunk rounds did not converge in six rounds
after the detailed route, and the last round's database was copied by hand
to the stage's output so that the flow could go on. The rounds after the
timing ECO were stopped after two rounds in the same way. The figures of the
clock rule check on the detailed route and on the final DEF are given in the
table below.

======================  ========  ========  ========  ========  ========  ========
Rule                    A, route  C, route  C, final  D, route  D, final  E, final
======================  ========  ========  ========  ========  ========  ========
Narrow pieces           26        14        1         16        2         2
Worst spacing (um)      0.210     0.247     0.420     0.251     0.345     0.345
Spacing faults          42        24        0         23        3         3
Pin access reach (um)   1.435     6.860     8.960     6.860     1.935     1.935
Reach faults            0         5         6         5         4         4
Single-cut layer        2,949     2,984     113       2,989     113       113
changes                 of 2,950  of 2,985  of 2,809  of 2,990  of 2,997  of 3,006
Router markers          0         0         0         0         0         0
======================  ========  ========  ========  ========  ========  ========

Spacing is judged against 0.420 um at the worst place and pin access reach
against 1.44 um. Run E routed exactly as run D up to the timing ECO. The judged layer changes fall at the cut stage because a
centred via near a pin joins the pin's access, which may keep one cut. The
single-cut layer changes left in the final DEFs of runs C and D are split by
cut layer in the table below.

=========  ==================  ==================
Cut        C, one cut          D, one cut
=========  ==================  ==================
Via2       10 of 57            9 of 65
Via3       58 of 232           57 of 281
Via4       45 of 2,515         47 of 2,643
=========  ==================  ==================

The room on Metal2 and Metal3 did not lower the Via3 share, and why those
vias fail was not traced. Run D's cut stage gave the lines below. The router's
check marked 16 places after the first pass, all Metal Spacing between a
centred pad and a wire of its own net, and none after the second::

    trunk_cuts: 3330 single-cut layer changes away from pins, 3330 with a two-cut via of the kit
    trunk_cuts: try 5: 3330 two-cut vias, 89 off the rule
    trunk_cuts: 16 router markers, 24 vias kept at one cut
    trunk_cuts: 3217 of 3330 layer changes get two cuts, 3207 of them centred, 330 nets rewired
    router_violations: PASS no markers

Run times at four threads were as follows. The detailed route took 51 to
55 s against 34 s in run A. Each trunk round took about a minute. The cut
stage took about 7 minutes, in two passes of five tries, each try a shape
analysis of about 35 s, and its database steps took seconds.

4. Timing
=========

Up to global routing runs A, C and D gave the same figures to the
picosecond (flow constraints, estimated wires): -0.22 ns setup and +0.10 ns
hold after the clock tree, and -0.44 ns setup, +0.10 ns hold and -34.23 ns
TNS after repair on global routes. The final databases were timed with the
flow's constraints and extracted wires at both corners, and the worst slack
of each mode is listed in the table below.

=====  ==========  ==========  ==========  ==========  ==========  ==========
Mode   C, setup    C, hold     D, setup    D, hold     E, setup    E, hold
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   -0.428      +0.112      -0.443      +0.058      -0.442      +0.058
mbist  -0.428      +0.113      -0.443      +0.058      -0.442      +0.058
shift  +7.206      +0.112      +7.207      +0.058      +7.207      +0.058
=====  ==========  ==========  ==========  ==========  ==========  ==========

Setup is read at the slow corner and hold at the fast one, in ns. The
``axil_aclk`` output in shift met hold at the fast corner by 0.563 ns in run
C, 0.581 ns in run D and 0.512 ns in run E, and ``u_lite_buf`` stayed
``sg13g2_buf_4`` in every run. The shift round of the timing ECO started
from 0.268 to 0.301 ns short at that port.

5. Open and not checked
=======================

The clock rule check fails on every run. The trunk rounds do not converge on
two or three nets whose access pieces the router tapers away from the cell
outline. In run C the pin access of ``clknet_3_1_0__000919_`` reached
8.96 um on Metal2 to ``clkbuf_4_3__f__000919_`` (``sg13g2_buf_16``), which
was placed in the gap between the macro columns, where the vertical tracks
carry the signals between channels. In run D the rounds moved it, and it
came 0.345 um from ``net22351`` instead. Three accesses reach 1.86 to
1.94 um through a Via3 and Via4 stack off the pin. Keeping tree buffers out
of the column gap was not tried, and the misses stand as the clock rule
check's figures until they are mended.

Sign-off, KLayout DRC, LVS and the other own checks were not run on these
layouts, and the timing above is the flow's view, not sign-off's.
