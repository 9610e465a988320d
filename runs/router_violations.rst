.. ============================================================================
.. router_violations.rst
.. Router markers left out of the count in the trunk ECO
.. ============================================================================

=====================================
Uncounted Router Markers of Run 21
=====================================

1. Result
=========

At the end of each trunk ECO round the router notes markers that it leaves
out of its violation count. In run 21 there were 7 after the first round of
the trunk stage and 83, 86, 87, 87 and 89 after the next five. Each one is a
supply shape of the grid lying inside a keep-out that the trunk ECO creates
for the round and removes before the database is written. The keep-outs are
never part of the saved database, the DEF or the GDS. A DRC check of every
saved database of run 21 finds no marker, and sign-off DRC finds none in the
GDS. No class is a defect of the layout.

The detailed route itself (``5_2_route_detail``) and the three timing rounds
(``5_3_eco_*``) create no keep-outs, and the router noted no uncounted markers
in them. The last trunk stage of run 21 found every trunk on its rule in its
first check and routed nothing, so ``5_4_trunk.odb`` is byte-identical to
``5_3_eco.odb``. The round databases and logs ``5_4_trunk_1`` to
``5_4_trunk_4`` in the build folder were left there by an earlier build. Their
file times precede the detailed route of run 21, because the trunk stage
deletes only the lists of earlier rounds. Their counts (7, 88, 89 and 91) are
of that layout and are treated in section 5.

2. What Was Run
===============

Each database of run 21 (``5_2_route_detail``, ``5_2_trunk_1`` to
``5_2_trunk_6``, ``5_3_eco_1_shift``, ``5_3_eco_2_func``, ``5_3_eco_3_mbist``,
``5_3_eco``, ``5_4_trunk`` and ``6_final``) was loaded in the layout tool
(tools/README.rst names it), at 4 threads, and checked as a whole with the
router's own check::

    read_db build/flow/5_2_trunk_6.odb
    drt::check_drc -output_file 5_2_trunk_6.rpt

To reproduce the router's note, each round database was then loaded again
with the keep-outs of that round put back from the round's own list
(``5_2_trunk_N.txt.eco``), in the same way as ``flow/trunk_eco.tcl`` creates
them, and checked again::

    foreach line [split [string trim [read [open $list]]] \n] {
        if {[lindex $line 0] eq "keepout"} {
            lassign [lrange $line 1 end] layer x1 y1 x2 y2
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        }
    }
    drt::check_drc -output_file ko_5_2_trunk_6.rpt

Every report was sorted by ``scripts/router_violations.py``, which lists each
marker with its rule, layer, box and objects and the keep-out that holds it.
The boxes were then looked up in the signed-off GDS (``leros_ime.gds``,
sha256 ``1ff63617``) and in the final DEF with KLayout in batch, and in the
three report databases of sign-off DRC (front, back and wells).

3. Classes
==========

Every marker is a short between a supply net and a bare obstruction, and every
one lies inside a keep-out of its round. The classes below are named by the
supply shape that the keep-out covers. The die-wide keep-out is the Metal5 box
(75.840, 729.310) to (2623.480, 733.550). All other keep-outs are local boxes
of about 3.5 by 2 um beside a trunk wire.

The following table gives the markers per class after each of the six
rounds of the trunk stage, and the count on the saved database of the same
round.

=====  ==========================================  ====  ====  ====  ====  ====  ====
ID     Supply shape in the keep-out                1     2     3     4     5     6
=====  ==========================================  ====  ====  ====  ====  ====  ====
A      Metal5 VDD stripe, whole length             0     1     1     1     1     1
B      Metal5 pads of rail via stacks, cut by the  0     72    72    72    72    72
       die-wide keep-out's edges
C      Metal5 pads of rail via stacks, local       5     7     8     8     8     10
D      Metal4 pads of rail via stacks, local       2     3     5     6     6     6
Sum    Equal to the router's note                  7     83    86    87    87    89
Saved  Saved database of the round                 0     0     0     0     0     0
=====  ==========================================  ====  ====  ====  ====  ====  ====

The detailed route, the three timing rounds, ``5_4_trunk`` and ``6_final``
have no marker on their saved databases either. ``6_final`` includes the fill
cells, so fill forms no class. The reports contain no marker on a cell pin, a
macro obstruction, a signal net or a pair of nets.

One example of each class is listed below, as the check reports it.

===  =======  ============================================  ======  ============================================
ID   Layer    Marker box (um)                               Net     Keep-out (um)
===  =======  ============================================  ======  ============================================
A    Metal5   (76.660, 730.130) - (2622.660, 732.730)       VDD     (75.840, 729.310) - (2623.480, 733.550)
B    Metal5   (145.075, 733.010) - (147.005, 733.550)       VSS     (75.840, 729.310) - (2623.480, 733.550)
C    Metal5   (1816.715, 1058.090) - (1818.645, 1058.710)   VSS     (1815.895, 1057.270) - (1819.465, 1059.530)
D    Metal4   (1816.760, 1058.255) - (1818.600, 1058.545)   VSS     (1815.940, 1057.435) - (1819.420, 1059.365)
===  =======  ============================================  ======  ============================================

Class A is the horizontal VDD stripe of the grid at y = 731.43 um. Class B is
the Metal5 pads of the via stacks that join the Metal1 rails to the TopMetal1
straps, one on each rail row under each strap (72.68 um pitch), on the rows
at y = 729.54 um (VDD) and y = 733.32 um (VSS). The grid draws a Metal5 patch
of 0.62 um over each pad, which is part of the same marker. Classes C and D
are the Metal5 and Metal4 pads of such stacks on other rail rows, next to a
trunk wire.

4. Why the GDS Is Clean
=======================

A keep-out is a routing obstruction that exists only while the round routes.
It is removed before ``write_db`` and ``write_def``, so no stage after it
sees it. The BLOCKAGES section of ``6_final.def`` holds only the four
placement blockages of the floorplan, and the GDS has no obstruction
layer (no datatype 4 of any metal).

Each marker box was looked up in the GDS. For all 89 boxes of the sixth
round (which contain the boxes of rounds 1 to 5, because keep-outs only
accumulate and the grid does not change), the box is covered completely by
drawn metal on Metal4 (50/0) or Metal5 (67/0). In the final DEF the shapes
there are only the marker's own supply net and the grid's generated vias
(``via3_4_2200_440``, ``via4_5_2200_440`` and ``via5_6_*``) and patches. Within the 13
Metal4 and Metal5 keep-outs the drawn metal of the GDS equals that of the
DEF (no area in their XOR). The marker is therefore a shape of one net
against an object that is not drawn. The Metal4 and Metal5 supply shapes and
their vias are the same in the DEFs of ``5_2_trunk_6`` and ``6_final``.

Sign-off DRC of run 21 checked the same GDS and its three report databases
contain no item, so there is none at these boxes. Sign-off LVS passed on the
same GDS, so the stacks are connected as the netlist wants.

To confirm that the router's check sees such shapes, the final database was
edited in memory only (not saved): a VDD stripe of 2.0 by 0.4 um on Metal4
inside the macro ``u_win_6/u_macro`` gave two markers, one against the
macro's obstruction and one short against VSS.

5. Why the Count Rises
======================

The trunk stage keeps the keep-outs of all earlier rounds, so that a trunk does
not go back to a place that it left, and the router counts every supply shape
that lies under any of them. The markers of a round are those of the round
before plus those of its new keep-outs. The rerouted wires of the round are
in none of them.

Of the 76 new markers of the second round, 74 lie in the die-wide keep-out
and one each in two new local keep-outs. The clock rule check had found a
Metal5 wire of ``clknet_3_0_0__000918_`` narrowed at (1524.72, 734.26), next
to the VDD stripe. ``scripts/clock_ndr.py`` sizes a keep-out from the whole rectangle of
the nearest shape, widened by 0.82 um (twice the width and spacing of
Metal5), and the nearest shape was the 2,546 um stripe. Rounds 3 to 6 added
local keep-outs only, which brought 3, 1, 0 and 2 more markers.

The earlier build's rounds in ``5_4_trunk_1`` to ``5_4_trunk_4`` give the same
picture. Their keep-out lists for rounds 2 to 4 were regenerated by running
the clock rule check on the DEF of the round before. The list of round 1 was
overwritten by run 21, and the five keep-outs of the first round of the
``5_2`` trunk stage were used. The keep-out checks then gave 7, 88, 89 and 91
markers, equal to that build's notes, with the same four classes (the die-wide
keep-out again from the second round on).

6. Fix
======

No marker is a defect of the GDS, so no wire needs to be routed again and the
release 1.0 layout needs no change.

The die-wide keep-out is a weakness of the flow, not of the layout. While it
stood, the nets that were routed again in rounds 2 to 6 (12, 9, 1, 1 and 1
nets) could not use Metal5 within 0.82 um of the VDD stripe over the full
width of the die. A keep-out of a long supply shape should be cut to the span
of the narrow wire plus the same 0.82 um.

The stage records no count of its saved database. The following lines at the
end of ``flow/trunk_eco.tcl``, after the keep-outs are destroyed, would write
one for each round, which the script then sorts::

    drt::check_drc -output_file $build/reports/$::env(ECO_TO)_drc.rpt

    python3 scripts/router_violations.py --report build/flow/reports/5_2_trunk_6_drc.rpt

For a report made with the keep-outs put back, the round's list is given as
well (``--keepouts build/flow/5_2_trunk_6.txt.eco``). The script fails on any
marker that is not a net against a bare obstruction inside one of the given
keep-outs, on a missing file and on an unparsed line. On a saved database it is
given no keep-outs, so every marker fails it. It was seen to fail on
``tests/cases/router_violations/signal_short.rpt``, a report with one short
between two signal nets beside four keep-out markers::

    router_violations: FAIL Short      Metal3    (1267.005, 694.120) - (1267.400, 694.400)    net:clknet_3_0_0__000918_ net:u_window_read/window_row[41] other
    router_violations: FAIL 1 of 5 markers are not against a keep-out of the trunk ECO

7. Not Checked
==============

The router's note was not read from within the route. It was reproduced
afterwards on the saved database with the keep-outs recreated. The counts match
in all ten rounds, but a marker that existed only in the middle of a route
would not be seen. A macro obstruction reads the same as a keep-out in the
report, so the script cannot tell them apart inside a keep-out. The check of
the saved database, which has no keep-outs, covers that case.

Sign-off DRC ran as configured for release 1.0, without the kit's extra rules
and density rules. The four classes are plain metal of the grid, which the
main rules cover. The layout of release 1.1 has not been built and was not
checked.
