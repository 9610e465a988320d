=========================
First placement
=========================

1. Run
======

The full RTL at eight lanes was taken through synthesis, floorplan, scan flop
swap, pins, power grid, global placement, scan stitching by place, a second
global placement, design repair and detailed placement (``make place``). Timing
was read in the functional mode at the slow corner (1.08 V, 125 C) with ideal
clocks and wires estimated from the placement. Clock tree, routing and
extraction were not run, so hold and port skew are not judged here.

2. Floorplan
============

The core is sized from the scan netlist, with every flop counted as its scan
twin, and the 14 macros, at 53% utilization and 1.6:1.

=============================  ==========================
Item                           Value
=============================  ==========================
Core                           2,673.60 x 1,674.54 um
Die                            2,692.80 x 1,689.66 um
Standard cells (scan netlist)  1,019,854 um2
Macros                         1,347,733 um2
Channels, top to bottom        176.8, 173.0, 173.0, 173.0 um
Utilization at floorplan       52.9%
=============================  ==========================

The core is 7% wider and taller than the 2,500 by 1,560 um of the plan,
because the netlist holds 1.02 mm2 of cells against the 0.7 mm2 planned.

3. Results
==========

The placed design gives the figures below.

=============================  ==========
Figure                         Value
=============================  ==========
Setup WNS, func, slow          +0.516 ns
Setup TNS, func, slow          0.000 ns
Hold WNS, ideal clocks         -0.645 ns
Cell area after repair         1,090,384 um2
Utilization after repair       54.5%
Density overflow               0.099
Routing demand, top 1% / 5%    1.04 / 0.80 of capacity
Scan chains                    16 of 586 to 587 flops
=============================  ==========

The latest path lies inside the correction, from its phase tag to the settled
cost::

    Startpoint: u_correction/stage3_tag[2]$_DFF_PP0_
    Endpoint: u_correction/settled_cost[7]$_DFF_P_
                                         6.400   data arrival time
                                         6.917   data required time
                                         0.516   slack (MET)

The arrival-cycle predictor from ``fv_data`` keeps 0.58 ns, and the SRAM reads
into the capture registers and collars keep 0.60 to 0.90 ns. The hold misses
are all into the data pins of the neighbor-vector macros, which hold repair
after the clock tree must cover.

The equivalence checker proved both the synthesized netlist and the netlist
after global placement, with scan flops, equal to the RTL under
``scan_en = 0``. The early sign-off run passed its lock, sdc, constrained and
exceptions checks on the placed DEF. The floorplan check passed utilization,
keep-outs, macro rows and orientations, pin sides, chains and layers.

4. Logic region
===============

The plan places the lanes, tracker, correction, register file, TAP and MBIST
controller east of the macro columns. A fence of that kind was tried on the
same netlist: the registers of those units were put into an inclusive region
over the logic area. Only registers keep their module's name in the flat
netlist, and the placer then left many of their gates in the channels, far
from their registers.

==========================  ==============  ===========
Figure                      Without region  With region
==========================  ==============  ===========
Setup WNS                   -0.053 ns       -3.164 ns
Setup TNS                   -0.053 ns       -586.7 ns
Cell area after repair      1,086,760 um2   1,189,361 um2
==========================  ==============  ===========

The region was dropped, and the channels are left open to the placer. They
hold 15,372 of the 62,782 placed cells, as the table below counts them by
owner. Unnamed cells are gates and repair buffers of the flat netlist.

=====================================  ===========  ======
Owner                                  In channels  All
=====================================  ===========  ======
Unnamed                                10,524       50,893
Wrapper tie cells and flops            2,375        2,375
MBIST collars                          1,064        1,064
Window read (capture and broadcast)    681          696
Search control (nv capture and more)   165          458
TAP                                    146          146
Lanes                                  140          2,704
Ingest                                 222          222
MBIST controller                       38           38
=====================================  ===========  ======

The TAP and the MBIST controller sit in the channels next to the collars whose
status they collect, and the broadcast registers sit at the east ends of the
channels rather than in the logic region. Both differ from the plan.

5. Not covered
==============

Clock tree, hold repair, routing, extraction, IR drop and the other modes at
placement were not run. The figures rest on the slow corner alone.
