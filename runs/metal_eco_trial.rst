.. ============================================================================
.. metal_eco_trial.rst
.. Trial of the metal-only ECO stage on release 2.2
.. ============================================================================

==================================
Metal-only ECO Trial
==================================

1 Change
========

The trial makes layout revision 5 on a copy of run 50, the routed layout of
release 2.2, in metal alone (Leros-IME Specification, section 18.5). It is
run 51 of the Run Table and is not released. It was first made on run 49,
whose revision cells had been merged by repair (section 7), and then again
on run 50, which this record gives. The RTL patch ``eco/revision_5.patch``
sets ``LAYOUT_REVISION`` to 5 and every bench run to
``+layout_revision=5``, and ``make eco-source`` applies it to the copy in
``build/eco/src``. The layout change ``eco/revision_5.metal`` keeps the
function apart from the revision, in three parts, which are given in the
table below.

=========================  ==================================================================
Part                       Cells
=========================  ==================================================================
revision bit 0 to 1        read gate ``_33592_`` (A2) from bit 0's tie-low net ``_04263_``
                           to the abutting ``u_axil_regs/g_revision[0].u_revision/u_high``,
                           the tie-low's output left open
inverter pair              ``_10826_`` to ``_40148_/A`` through ``spare_6_2_inv0`` and
                           ``spare_6_2_inv1``, 4.8 ns of setup slack to spare
moved register             ``u_tracker/g_partition[3].g_rank[0].vector_q[9]`` onto
                           ``spare_9_6_dff0``, clocked by ``spare_9_6_gate0`` with the
                           rank's enable (``_02258_``) and ``scan_en`` from ``net25650``;
                           the old flop retired
=========================  ==================================================================

The spare flop takes the old flop's D, RESET_B, SCD and SCE and drives its
Q loads, one of them the next flop of its scan chain, so the chain keeps
its order. The spare gate takes ``scan_en`` from ``net25650``, a leaf of the
scan enable tree 34 um away with four loads. On run 49 a first layout with
the spare gate on the rank gate's own scan enable net, which already drove
eight pins, failed sign-off's electrical check::

    fail fanout/shift/slow_1p08V_125C: 1 pins over; worst rebuffer20026/X 9 (at most 8)

The retired flop keeps its place with every input on the tie-low net of
cluster 9, 6 and its Q open. The stage lists the cells as follows::

    used spare_6_2_inv0
    used spare_6_2_inv1
    used spare_9_6_dff0
    used spare_9_6_gate0
    retired u_tracker/g_partition[3].g_rank[0].vector_q[9]$_DFF_P_

2 Stage
=======

``make metal-eco``, with ``METAL_ECO_BASE`` set to run 50's
``6_final.odb`` (``make metal-eco FLOW=build/flow50``), copies the base's database and DEF into ``build/metal_eco``
and resolves the change file against the DEF. The resolver stops on a cell or pin that the base lacks, a
pin changed twice, a retired spare, a net left with two drivers or none, and
a used spare with an open output. The router then works on the base's
database with every other routed net held as special wires, so that it can
neither move nor re-via them, and lays out the 17 nets that the change
touches. Only those nets are spliced into the base's DEF, and a check holds
the result to the base: every component, pin, supply wire, via definition
and other net is unchanged, and the changed nets use Metal1 to Metal5 alone.
No cell is added, removed or moved, and no fill or diode is placed. On
run 50 the stage took 2 min 51 s at four threads, and the first seed of the
detailed route left no marker, so no held net had to make way and 17 nets
were routed. The antenna check of the stage judges the changed nets alone,
because the layout tool's own check reads one held clock net of run 50's
base (``clknet_0__00961_``) at a cumulative ratio of 200.12 against 200,
which sign-off passes; it found no violation on them, so no spare diode was
taken.

On run 49 the router could not reach the A2 pin of ``_37780_``, a load of
the moved register's Q net, without a Metal2 spacing marker against
``_08460_``, the held output net of that gate, at any of three seeds. The
stage then released ``_08460_``, which was routed again with the changed
nets. It is the only held net that made way in either trial.

Sign-off's equivalence check pairs registers by name, and the retired flop
keeps the name of the register that the spare flop holds. Its first run
found three registers whose next state differed, the moved one and the two
that read its Q. The stage therefore lists each retired register that a
spare flop took over (``moved.txt``), and the reference netlist of the check
is the patched RTL's synthesis with that register named as its spare. The
RTL check, which compares with the Verilog, takes the register as moved
(``[[retimed]]``), so what it feeds rests on the check's random runs.

3 Layers
========

The GDS of the trial was compared with a GDS streamed from the base's DEF by
the same script, layer by layer, with ``scripts/gds_layers.py`` (an XOR in
KLayout). The layers that differ are given in the table below. The other 25
layers, among them Activ, GatPoly, Cont, NWell, pSD, TopVia1 and TopMetal1,
are identical.

==========  ========================  ===========
Layer       Polygons of the XOR       Area (um2)
==========  ========================  ===========
Metal1      79                        2.9
Via1        295                       2.5
Metal2      649                       55.4
Via2        113                       2.8
Metal3      210                       64.7
Via3        30                        1.1
Metal4      88                        141.4
Via4        11                        0.4
Metal5      12                        5.8
==========  ========================  ===========

The revision flip alone was laid out by the same stage into a scratch folder
from ``tests/cases/metal_eco/revision_flip.metal`` (review row V6). It
changes seven masks: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4.
The pair abuts, but the read gate stands 38 um south of it, and the router
took the new net up to Metal4 for 21.8 of its 39.6 um. The tie-low's net
loses its only load and its wire. On run 49, whose pairs stood apart, the
same flip drew 1,047 um of wire and changed five masks.

4 Rerouted nets
===============

The nets that the trial routed are given in the table below with their wire
length, which the splice check reads from the final DEF.

==============================================  =========  =====
Net                                             Wire (um)  Vias
==============================================  =========  =====
``clknet_leaf_186_clk`` (leaf of the spares)    401.0      35
``_02258_`` (rank enable)                       309.1      9
``clknet_leaf_1__00969_`` (old flop's leaf)     137.7      13
``net2048``                                     98.0       17
``net20553`` (D)                                94.4       19
``net25650`` (scan enable of the spare gate)    90.4       17
``spare_6_2_tie``                               89.1       48
``spare_9_6_tie``                               86.6       53
``vector_q[9]`` (Q)                             42.7       8
``_30363_`` (tie-high of revision bit 0)        39.6       6
``net16212``                                    23.7       4
``net35406`` (SCD)                              10.9       4
``eco_trial_restored``                          9.8        4
``eco_trial_gated_clock``                       6.0        4
``_10826_``                                     3.2        2
``eco_trial_inverted``                          1.0        0
``_04263_`` (tie-low of revision bit 0)         0.0        0
==============================================  =========  =====

The functional gate of the rank stands about 240 um south of the spare gate,
so its enable net reaches the spare gate on Metal4. The 17 nets hold 1,443
um of wire.

5 Timing
========

The changed nets were timed by the stage on both layouts, each read from its
DEF with the kit's extraction, in every mode. Their worst setup slack at the
slow corner and hold slack at the fast corner through each net in func are
given in the table below in ns, base first. The scan enable nets carry no
path in func, so their figures are those of shift. The tie and clock nets
carry no path in any mode.

========================  ===============  ===============  ===============  ===============
Net                       Setup, base      Setup, trial     Hold, base       Hold, trial
========================  ===============  ===============  ===============  ===============
``_10826_`` and pair      4.826            4.758            0.333            0.364
``_02258_`` (enable)      1.056            0.557            0.713            0.567
``net20553`` (D)          3.519            3.514            0.720            0.668
``net35406`` (SCD)        5.368            5.458            0.186            0.137
``vector_q[9]`` (Q)       5.318            5.212            0.176            0.221
``net16212``, shift       27.118           27.208           0.658            0.608
``net25650``, shift       26.939           26.892           0.718            0.668
========================  ===============  ===============  ===============  ===============

The moved register's clock arrives later than the old one's, because the
spare gate is a sink of the tree at leaf level and the functional gates sit
higher. Its arrival in the trial is given against the old flop's in the
table below.

==========  ===================  =====================  ==========
Corner      Old flop (ns)        Spare flop (ns)        Difference
==========  ===================  =====================  ==========
slow        2.194                2.315                  +0.121
fast        0.955                1.010                  +0.055
==========  ===================  =====================  ==========

The later clock and the longer enable wire cost the enable 0.50 ns of setup,
leaving 0.557 ns, and the scan path into the spare flop 49 ps of hold,
leaving 0.137 ns.

6 Sign-off
==========

The trial's layout was judged by ``signoff run
signoff/leros_ime_metal_eco.toml -j 6 --out build/signoff/metal_eco50
--record`` in the working copy beside the locked limits, whose last line
reads::

    SIGNOFF PASS leros_ime_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock was judged. The frozen check found no change in the ports,
placement, base layers, pins, pin order, outline, TopVia1, TopMetal1, TopVia2
and TopMetal2, with 0 cells added, removed, resized or moved and 17 nets
routed again (at most 20). The bench and the final netlist's simulations
passed every run with ``+layout_revision=5``. A first sign-off of the trial
on run 50 failed one goal::

    fail cells_removed: 1 (at most 0)

The change had opened the output of bit 0's tie-low, and the netlist that
sign-off compares then held that cell with no connection. The resolver now
lets a tie cell keep its net with no load, as the open tie of every pair has
in the base, and the change file leaves it so. On run 49 the first layout
had failed the electrical, equivalence and RTL checks (sections 1 and 2) and
the record check. The figures of the trial beside those of run 50's own
sign-off are given in the table below.

==================================  ==============  ==============
Figure                              Run 50          Trial
==================================  ==============  ==============
setup slack, func, slow (ns)        +0.122          +0.122
hold slack, worst mode (ns)         +0.110          +0.110
power on the workload (mW)          107.85          107.85
static drop, VDD (%)                0.738           0.738
wire length (um)                    3,920,222       3,920,583
Metal1 wire length (um)             134,021         134,024
vias                                436,689         436,706
DRC and router markers              0               0
bench cycles per macroblock         979             979
==================================  ==============  ==============

The worst paths of the block are not among the changed nets, so its slack
and hold are those of the base.

The own checks that read the fix's list were run on the trial's final DEF
with ``FIX_LIST`` set to the stage's list. The dead-cell check passed with
1,252 unused spares, 4 used and 1 retired cell, and without the list it
failed on the used spares, for example::

    dead_cells: FAIL spare spare_9_6_tielo0 is not listed as used, but output L_LO holds u_tracker/g_partition[3].g_rank[0].vector_q[9]$_DFF_P_, which is neither a spare nor a retired cell

The scan chain check found 8,733 flops on 16 chains of 539 to 548, the used
spare flop on a chain and the retired flop on none, and the shift simulation
through every chain passed with no wrong or unknown bit. The other own
checks were not run on the trial.

7 Not done
==========

On run 49 the stage could not keep the revision flip beside the bit. There
the repair of the detailed placement stage had removed six tie-low cells
whose loads a neighbouring tie could serve, which joined the zero bits 1, 3,
4, 5, 6 and 7 on bit 0's tie-low net, and the open tie-high of bit 0 stood
1.0 mm from its read gate. The flip moved one read gate off a shared net and
drew 1,047 um of wire. The detailed placement stage now puts each pair side
by side and fixes both, and run 50, built so, keeps every bit on its own
tie. The flip is still drawn from the read gate, 38 um away, up to Metal4.

The stage routes a changed net whole, so a net that only loses a load (the
old leaf of the spare flop) is drawn again from its driver. No antenna
violation arose, so the trial took no spare diode. The diode repair was
tried once on run 49 in a scratch copy of the stage that took bit 0's new
net as failing: the net took the nearest free diode (``spare_6_9_diode1``),
was routed again with it, and the list named the diode as used. The stage's
timing is its own extraction, and sign-off judges the layout. The RTL check
takes the moved register as retimed (``[[retimed]]`` in the trial's
configuration), so what it feeds rests on the check's random runs and on the
equivalence check with the renamed reference.
