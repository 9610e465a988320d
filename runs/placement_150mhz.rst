.. ============================================================================
.. placement_150mhz.rst
.. Capture registers, macro clock and reset buffers at 6.667 ns
.. ============================================================================

=======================
Placement at 150 MHz
=======================

1. Cause
========

At 6.667 ns the SRAM read paths bind. Placement left the capture registers
wherever global placement put them, and the macro clock pins arrived with
their registers. After the tree the worst functional path was the read of
``u_win_3`` into ``u_collar_win_3/read_q[1]`` at -0.172 ns.

The reset tree came from synthesis and repair as long chains of weak cells.
In a placement of the same netlist on the outline of the previous commit,
988 of the 1,595 drivers of nets into reset pins were ``sg13g2_buf_1`` and
381 were ``sg13g2_inv_1``. The routed layout without the change failed the
reset crosstalk check on nine nets:

.. code-block:: text

   reset_noise: FAIL net net571 at 0.378 of the supply, over 0.300
   reset_noise: FAIL net net965 at 0.370 of the supply, over 0.300
   reset_noise: FAIL net net1186 at 0.369 of the supply, over 0.300

2. Fix
======

Three steps were added to the placement and clock tree stages:

* The capture registers of every macro output are found by query, held
  beside their pins during the first global placement, then legalized.
* After the tree, each macro's clock pins get a branch of their own from a
  higher buffer level, for a lead of 0.30 ns over their capture registers.
* After the placement repair, the reset tree is cut into wires of at most
  150 um and its drivers are sized up by the span of their nets.

The placement and tree logs show the steps:

.. code-block:: text

   capture registers: 873 held beside 14 macro edges
   reset_buffers: 2490 reset nets, 301 buffers added, 1497 drivers sized up, 7943 um2 added, longest net 758 um
   capture distance: 14 macros, 0 over 50.0 um
   macro_clock: u_win_3/u_macro        0.300    -0.021     0.363     0.168

The longest net (756 um by half perimeter) is held by a tie-high cell and
never switches. The next (647 um, ``sg13g2_buf_16`` to ``sg13g2_buf_16``)
runs from the second channel to the third across a macro row, where no
repeater can be placed.

3. Results
==========

Runs 32 and 33 used the same synthesized netlist and the scripts of the
same commit, run 32 without and run 33 with the three steps. Placed figures are
ideal-clock estimates of the functional mode, tree and global route figures
use estimated wires, and the routed figures come from sign-off's extraction
and timer on the detailed route. The figures are given in the table below.

====================================  ===========  ===========
Figure                                Run 32       Run 33
====================================  ===========  ===========
Placed setup WNS (ns)                 +0.033       -0.471
Placed setup TNS (ns)                 0            -35.180
Worst pin to capture register (um)    not held     29.7
Cell area after placement (um2)       993,281      1,006,284
Design area after the tree (um2)      2,387,801    2,415,186
Tree, func slow setup (ns)            -0.172       +0.066
Tree, func slow TNS (ns)              -16.105      0
Global route, setup (ns)              -0.18        +0.07
Routed, func slow setup (ns)          +0.086       +0.244
Routed, shift fast misses             0            2
Macro output hold, fast (ns)          1.742        1.609
Reset crosstalk, worst net            0.378        0.156
Reset nets over 0.30                  9            0
====================================  ===========  ===========

Every failing placed endpoint after the change is in the correction loop
(``u_correction/chosen_vector``, ``settled_cost`` and ``whole_pred``), whose
RTL is being reshaped. The loop is sensitive to placement, and the registers
held at the macros moved it from +0.033 ns to -0.471 ns. Two other forms were
tried. Holding the registers only during the incremental global placement
after scan stitching gave -0.053 ns placed, but -0.12 ns after global routing
and 14,742 um2 of reset buffers. Holding them after the first global
placement, tried on the outline of the previous commit, gave -0.676 ns on
the ``scan_out[5]`` port. The form that is kept
gives the best figures from the tree on.

The design area after the tree grew by 27,385 um2, of which 7,943 um2 are
the reset buffers and 203 um2 the 14 macro clock buffers. The rest comes
from the repairs of the tree stage, and its cause was not traced.

The setup and hold slack after the tree in every mode is given in the table
below (run 33, tree stage, estimated wires, with the schedule).

======  ======  ============  =========  ===========  ============
Mode    Corner  Setup (ns)    TNS (ns)   Hold (ns)    Hold TNS
======  ======  ============  =========  ===========  ============
func    slow    +0.066        0          +0.157       0
func    fast    +1.649        0          +0.093       0
mbist   slow    +0.066        0          +0.157       0
mbist   fast    +1.656        0          +0.097       0
shift   slow    +6.106        0          +0.012       0
shift   fast    +8.265        0          -0.053       -0.098
======  ======  ============  =========  ===========  ============

The shift misses at the fast corner are the removal checks from
``axil_aresetn`` into the reset synchronizers of ``u_clock_reset`` (-0.020
ns) and the divider to the ``axil_aclk`` port (-0.053 ns). Both are port
paths timed from the mean tree arrival, which the tree stage repairs only in
the functional mode, and the shift round of the timing ECO repairs them. The
same paths kept +0.031 ns before the change.

4. Routed timing
================

Sign-off's slack check was run on the detailed route of runs 32 and 33,
before the timing ECO rounds. Before the change the worst functional setup path was
the read of ``u_win_7/u_macro/B_DOUT[1]`` into ``u_collar_win_7/read_q[1]``
at +0.086 ns. After it no macro read is the worst path, and every mode
passes at every corner except the two shift port paths of section 3:

.. code-block:: text

   setup/func/slow_1p08V_125C      0.24412 ns, g_lane[0].u_lane/difference_q[1][0] to g_lane[0].u_lane/left_half_q[10]
   setup/mbist/slow_1p08V_125C     0.28074 ns, u_collar_win_7/data_q to u_collar_win_7/expect_1_q
   hold/func/fast_1p32V_m40C       0.006173 ns, u_nv_row/entry_q[40] to u_nv_1/u_macro/A_DIN[8]
   removal/shift/fast_1p32V_m40C   -0.015941 ns, axil_aresetn to u_clock_reset/u_divider_reset/u_sync/meta_q/RESET_B
   output_hold/shift/fast_1p32V_m40C  -0.004554 ns, u_clock_reset/divide_q/Q to axil_aclk

The reset crosstalk check on the same route passes:

.. code-block:: text

   reset_noise: PASS 2735 nets, worst net12502 at 0.156 of the supply, limit 0.300

5. Not checked
==============

The trunk ECO after routing stopped after six rounds on trunks off their
rule (``clknet_10_56__f_clk`` at 0.295 um from a signal wire), as it does
without these steps on the same commit, so no final layout, GDS or full
sign-off was made. The routed figures above are those of the detailed route.
The mode table of section 3 rests on estimated wires. No spacing rule was
given to the reset nets, because the buffering alone kept them at half the
limit.
