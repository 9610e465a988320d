.. ============================================================================
.. supply_em_basis.rst
.. Second basis for the rail and stack EM figures
.. ============================================================================

=====================================
Supply EM on the Rails and the Stacks
=====================================

1. Cause
========

The supply EM check of run 12 judged every wire and via array on the current
file of the sign-off run's IR analysis. That file gives each segment's
current as a magnitude. Its Metal1 rows do not balance. The check now tests
every node of the file. A node balances when some choice of directions makes
the currents of its rows and of the cells or macro over it add up to zero,
within 0.1% of the currents at the node plus 0.01 uA. The file prints four
significant digits. The result for run 12 is given in the table below.

=========  =========  ==========  =========  ==========  =====================
Layer      VDD nodes  unbalanced  VSS nodes  unbalanced  Worst, VDD
=========  =========  ==========  =========  ==========  =====================
Metal1     402,518    100,142     414,847    107,158     0.179 mA
Metal2     5,309      0           5,369      0
Metal3     5,309      0           5,369      0
Metal4     14,429     9           15,001     11          0.376 mA, macro pin
Metal5     25,300     0           25,285     0
TopMetal1  7,864      0           7,864      0
=========  =========  ==========  =========  ==========  =====================

On VDD, 34,552 Metal1 nodes are off by more than 10 uA and 412 by more than
0.1 mA. Of the 416 Metal1 rows above 30% of the limit, 397 end on an
unbalanced node. The Metal4 nodes lie in macro pins, whose rows are not
judged. Every other node above Metal1 balances.

The worst VDD node is on the rail at y = 79.38 um, x = 1970.465 um, between
two ``sg13g2_decap_8`` cells. The file has two rows there::

    Metal1,1969.6750,79.3800,Metal1,1970.4650,79.3800,6.127e-07
    Metal1,1970.4650,79.3800,Metal1,1970.7250,79.3800,1.797e-04

The cells over the node are ``DECAP_13142`` (0.79 nW, so 0.66 nA) and
``FILLER_19_4021`` (no power). So 0.179 mA enters the node and 0.6 uA leaves.
The 0.179 mA runs on for 0.6 um, over two short rows where the supply pins of
``DECAP_13142`` and ``DECAP_13143`` meet on the rail, and drops back to
0.7 uA. The same pattern repeats at every decap boundary of that rail.

The run's pin voltages show what the rows stand for. They are listed in the
table below for the same rail.

===================  ==========  ============
Pin                  x um        VDD, V
===================  ==========  ============
``FILLER_19_4005``   1964.640    1.191863
``DECAP_13141``      1965.849    1.191863
``FILLER_19_4013``   1968.480    1.191885
``DECAP_13142``      1969.209    1.191886
``FILLER_19_4021``   1972.320    1.191908
``DECAP_13143``      1972.569    1.191908
===================  ==========  ============

The voltage is flat to 1 uV between the decap boundaries and steps by 22 uV
across each of them. With 0.65 uA flowing, as the long rows say, that step
needs about 34 ohm in the run's network. The drawn 0.44 um rail has 0.18 ohm
over those 0.6 um, and 22 uV over 0.18 ohm is 0.12 mA, the order of the short
rows. Those rows read the run's step through the drawn rail and carry no real
current. It also follows that the run's rails conduct worse than the drawn
ones, so the file can understate the current that a rail carries between its
stacks as well as overstate it.

2. Fix
======

The check keeps its verdict on the file's rows and adds a bound for the
Metal1 rails and the Via1 to Via4 arrays that rests on no unbalanced row.
Each must stay under the specification's 60% of DCCURRENTDENSITY at 1.25
times the peak current, and a wire or array over it fails the check with its
figure.

Between two stacks a rail is a uniform conductor that feeds the cells on it,
so by superposition its current at any point is the cells' current with both
stacks held at one voltage plus the difference of the two stack voltages over
the span's resistance (0.135 ohm per square). The first part is largest at a
stack, where it is the share of the span's cells that this stack supplies,
each cell counted in full at its edge nearest the stack. No point of the span
therefore carries more than the larger of the two shares plus the second
part.

The cells' currents are their power in the sign-off run over 1.2 V, placed by
the cells' positions and the side of their supply pin. The stack voltages
are the run's pin voltages next to each stack, on both sides, and the largest
of the four differences is used. The run's rail is weaker than the drawn one,
and a stiffer rail narrows the difference between its stacks, so the run's
difference is the larger. A rail beyond its last stack ends open and carries
only the cells there. A stack carries what its two spans draw at its end, so
the sum of the two span bounds there bounds its Via1 to Via4 arrays. A Via4
array over a macro carries what the other rows at its Metal5 nodes bring.
Those nodes balance, so the sum of those rows bounds the array.

Nodes off the rails and macro pins have no second basis, so an unbalanced
node there fails the check. The voltage file is read from beside the current
file (``VDD.voltage.csv``), and a missing voltage or instance power file fails
the check.

3. Results of run 12
====================

The check was run with ``make check-supply-em`` on the layout, IR files and
instance power of run 12. The figures below are shares of DCCURRENTDENSITY
at 1.25 times the peak current. Before the change the check gave only the
first two columns, which have not changed.

=======================  ==========  ==========  ==========  ==========
Wires and arrays         Rows, VDD   Rows, VSS   Bound, VDD  Bound, VSS
=======================  ==========  ==========  ==========  ==========
Metal1 rails             51.1%       39.2%       41.7%       31.8%
Via1 to Via4, stacks     6.9%        4.7%        14.5%       10.1%
Via4, macro hookups      7.5%        3.7%        38.0%       32.7%
Supply EM check          pass        pass        pass        pass
=======================  ==========  ==========  ==========  ==========

The bound lines of the check for VDD were::

    Metal1        0.44 um     0.183     0.156    0.027     0.440   41.7%      0  (877.24 to 949.92, 601.02)
    Via1           5 cuts     0.291         -        -     2.000   14.5%      0  (877.24, 601.02) stack
    Via4          72 cuts    10.935         -        -    28.800   38.0%      0  (1355.91, 18.90) macro
    supply_em: PASS every supply wire and via within 60% at 1.25 times peak, on the file's rows and on the bound

The worst rail span lies at y = 601.02 um between the stacks at x = 877.24 and
949.92 um (22.3 ohm), under the window capture flops. The stack at 949.92 um
supplies 0.125 mA of its cells at the peak, and 0.48 mV between the stacks
adds 0.022 mA. The hookup bound is loose because it counts the whole strap
current that passes each array, and it stays under 60% all the same.

The check took 43 s and 0.9 GB for both rails, against 41 s before.

4. Check on a bad input
=======================

The case ``rail_lateral`` holds one rail with two stacks 60 um apart, four
inverters of 10 uA each and 5 mV between the pins beside the two stacks. Its
current file gives the rail 0.03 mA, which passes on the rows. The check
failed on it as it must::

    supply_em: FAIL VDD Metal1 rail at (20.00 to 80.00, 11.34) at 80.1% of its limit on the bound, over 60%

The two earlier cases still fail with their own lines (a Via4 array at 86.8%
and an unreadable current).

5. Not checked
==============

Only the supply EM check and its three bad-input cases were run, not the
other own checks or sign-off. That the drawn rail's stack difference is at
most the run's is argued from its higher conductance and not computed. An IR
run with the drawn rail would settle it, and it would also give the static
drop on the drawn rail, which rests on the same network as the current file.
Why the run weakens the rail at cell boundaries was inferred from the files
and not traced in the IR analysis.
