==============================
Placement at six lanes
==============================

1. Run
======

After the lane count was set to six, the flow was rebuilt from synthesis
through detailed placement (``make place ci-flow check-floorplan``) on commit
bbb1b40. Timing was read in the functional mode at the slow corner (1.08 V,
125 C) with ideal clocks and wires estimated from the placement.

2. Results
==========

The six-lane netlist is smaller than the eight-lane one of the first
placement, and the floorplan shrinks with it. The figures of both runs are
given in the table below.

============================  ====================  ====================
Figure                        Eight lanes           Six lanes
============================  ====================  ====================
Cells (all)                   53,768                47,423
Logic cells                   50,427                45,069
Flops                         9,537                 8,840
Core                          2,673.6 x 1,674.5 um  2,616.5 x 1,636.7 um
Utilization at floorplan      52.9%                 52.9%
Utilization after placement   54.5%                 54.6%
Setup WNS, func, slow         +0.516 ns             +0.358 ns
Setup TNS                     0                     0
Hold WNS, ideal clocks        -0.645 ns             -0.646 ns
Scan chains                   16 of 586-587         16 of 543-544
============================  ====================  ====================

The worst setup path is now the read of the neighbour-vector macro into its
capture register in the search control. The macro's 5.56 ns clock-to-output
leaves 1.35 ns for the wire, which the placement stretches with two buffers::

    u_nv_0/u_macro/B_DOUT[9] (RM_IHPSG13_2P_256x32_c2_bm_bist)   5.561    5.561
    max_cap18681/X (sg13g2_buf_1)                                0.595    6.156
    rebuffer2271/X (sg13g2_buf_2)                                0.398    6.554
    u_search_ctrl/nv_capture_q[9]$_DFF_P_/D                               6.554
                                         6.913   data required time
                                         0.358   slack (MET)

The flow checks passed in the flow, func, mbist and shift constraints, the
placed netlist was proved equal to the RTL with ``scan_en`` held at 0, the
early sign-off passed lock, sdc, constrained and exceptions (33 sdc items,
61,114 timed endpoints, 12 exceptions), and the floorplan check passed.

3. Not covered
==============

The hold misses before the clock tree lie on the data pins of the
neighbour-vector macros, as at eight lanes, and are left to hold repair after
the clock tree.
