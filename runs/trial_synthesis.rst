=======================================
Trial synthesis over the lane count
=======================================

1. Run
======

The RTL was synthesized at every accepted lane count (``make trial``, the
``LEROS_IME_LANES`` define from 6 to 10) with the flow constraints at 7.5 ns and
the slow corner on the same RTL. Registers keep their names and are never merged, which the
equivalence and RTL checks need. Every run met the clock by the estimate of
synthesis, with 0.10 to 0.26 ns to spare.

2. Results
==========

The counts below are taken from each netlist. Logic cells exclude buffers, tie
cells and the 14 macros, as the size check of sign-off counts them.

=====  ======  =======  ====  ======  ======  =====
LANES  Cells   Buffers  Ties  Macros  Logic   Flops
=====  ======  =======  ====  ======  ======  =====
6      47,543  2,494    2     14      45,033  8,840
7      50,774  3,045    2     14      47,713  9,189
8      53,768  3,325    2     14      50,427  9,537
9      56,692  3,533    2     14      53,143  9,887
10     59,696  3,934    2     14      55,746  10,236
=====  ======  =======  ====  ======  ======  =====

Each lane adds about 2,700 logic cells and 350 flops. The flops at eight lanes
fall by owner as follows.

=====================  =====
Owner                  Flops
=====================  =====
Lanes (eight)          2,704
Tracker                2,027
Correction             1,778
MBIST collars (14)     1,064
Window read            696
Search control         458
Other                  810
=====================  =====

3. Finding
==========

Every lane count lies above the planned 32,000 cells. The nearest is six lanes
at 45,033 logic cells, 41% over the plan and within the ceiling of 64,000. The
lanes explain less than half of the excess: the tracker and the correction
together hold more flops than the eight lanes, against 7,000 cells of the
plan's estimate.

4. Decision
===========

The plan sets the lane count to the value whose cell count comes nearest
32,000, so the package default is six lanes. The search then covers 10
candidate rows (dy from -5 to 4) in 960 cycles, and every bench run passes at
six lanes with 979 cycles per macroblock. The remaining excess over the plan
lies in the tracker and the correction and is listed as open in the README.
