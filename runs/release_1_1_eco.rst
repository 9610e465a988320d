.. ============================================================================
.. release_1_1_eco.rst
.. Functional ECO of release 1.1 on the release 1.0 database
.. ============================================================================

=================================
Release 1.1 ECO (Runs 22 to 24)
=================================

1. Change and method
====================

Release 1.1 puts the frame number into result bits [123:116] and the layout
revision into PARAMS[23:16] (record Frame Number and Layout Revision). The
change is made on the routed database of release 1.0, not by a new layout,
as the specification describes in section 18. ``make base`` unpacks commit
1af0b33 into ``build/base/src`` and builds its layout there with its own
Makefile. In the working copy that took 9 min 17 s on four threads, and the
final DEF came out identical to run 21's (same sha256).

The ECO stages are given in the table below. Each one saves a database, and
the stages that follow restart from it.

=======================  ================================================================
Stage                    Work
=======================  ================================================================
``eco_patch.tcl``        Both RTL versions synthesized by the same script. Every
                         register input and output port compared by simulating its
                         cone with 8,192 random patterns, and the differing cones
                         written out: 118 cells, 16 registers added, the data input
                         of ``u_axil_regs/rdata_q[16]`` and ``res_data[123:116]``
                         changed
``eco_1_function``       Fill cells removed (decap cells stay), seven reset buffers
                         (section 4), the patch cells and nets made, the new
                         registers hung on clock leaves and scan chains, the new
                         cells legalized with every old cell fixed, the touched nets
                         routed again
``eco_2`` to ``eco_4``   Timing and limits repaired in shift, func and mbist, with
                         every cell of release 1.0 and every net without a new pin
                         held, so only the changed paths take cells
``eco_5_trunk``          The trunk ECO of release 1.0, until the clock rule check
                         finds no trunk off its rule
``6_final``              Fill laid again, supplies connected, GDS streamed
=======================  ================================================================

The patch copies each changed cone from the new netlist as it stands, and
it stops at the registers and ports that feed the cone, which it finds in the
database by name. Inputs from a port are taken behind the port's buffer. A
new register takes the clock leaf and reset net of the nearest old register
that shares them in the new netlist, if the leaf has fewer than eight sinks,
and is placed beside that register. It is a scan flop and joins the chain
behind the nearest scan flop. The result ports keep their buffers, whose
inputs move from the tie cells to the new registers.

2. Runs
=======

Three layouts were built in the working copy. Each one was judged by the
sign-off command. Their outcomes are given in the table below.

====  ===================================  ===========================================================
Run   Layout                               Outcome
====  ===================================  ===========================================================
22    first ECO                            FAIL in structure, electrical and clocks, other checks pass
23    flops beside their leaves, inputs    sign-off stopped once the decap cells were found missing
      behind port buffers
24    decap cells kept                     SIGNOFF PASS, 31 checks, every own check passes
====  ===================================  ===========================================================

Run 22 failed on three items::

    FAIL  structure    fail listed: 8 [[allow]] names that match no finding: constant_output res_data[116], ...
    FAIL  electrical   fail port_buffers: 7 ports meet logic with no buffer or pad between: axil_araddr[2], ...
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 253.76 ps (at most 150), u_search_ctrl/frame_q[7]$_DFFE_PP0P_/CLK; 13 of 8856 pins over

The result bits [123:116] are no longer constant, so they left the list of
constant outputs in the sign-off configuration. The patch had joined the new
read-decode cells to the address ports themselves, and now joins them
behind the port buffers. The new flops stood halfway between their logic and
their leaf, up to tens of microns away, and now stand beside the register
whose leaf they share.

A comparison of the components of run 23 with the base found all 13,314
decap cells gone, and run 22 lacked them too. The command that removes filler cells takes decap cells
too, and the fill stage lays only fill cells. Sign-off's placement check of
the ``[frozen]`` section did not count them, because it leaves fill and
decap out. The stage now removes only the fill cells, and run 24 keeps every
decap cell in its place.

3. Frozen figures
=================

Sign-off's ``frozen`` check passed on run 24 with placement, pins, pin order,
outline, ports and clock tree kept. Its figures are given in the table below.

====================  =====
Figure                Run 24
====================  =====
cells_added           179
cells_removed         0
cells_resized         0
cells_moved           0
nets_rerouted         453
====================  =====

The 179 cells are 16 registers and 102 gates of the patch, 7 reset buffers
(section 4), 24 hold buffers and 30 repair buffers. The 16 registers are the
new sinks of the clock tree, which is the one exception that the check
allows: ``u_search_ctrl/frame_q[0]`` to ``[7]`` on ``clknet_leaf_340_clk``,
``clknet_leaf_236_clk``, ``clknet_leaf_237_clk`` (four) and
``clknet_leaf_208_clk`` (two), and ``u_correction/mb_frame[0]`` to ``[7]``
one each on eight leaves between ``clknet_leaf_294_clk`` and
``clknet_leaf_345_clk``. The fill gave way where new cells went: 1,107 fill
cells of release 1.0 are gone and 958 new ones were laid around the new
cells. No decap cell moved.

Two cells of release 1.0 lost their loads and stay in place. They are the
repair buffer that drove the constant result bits (``rebuffer142``) and the
hold buffer at the end of the old data path of ``rdata_q[16]``, whose gates
stay in place too. A new netlist without them would remove cells, which the
frozen placement forbids.

4. Reset crosstalk
==================

The seven reset nets over or near the limit of the specification's section
15.6 get a buffer beside their drivers in the patch stage (record Crosstalk
on Nets into Set and Reset). On the routed ECO layout the own check gives::

    reset_noise: PASS 2168 nets, worst net1649 at 0.277 of the supply, limit 0.300

Release 1.0 (run 21) failed the same check on six nets, worst ``net886`` at
0.394. The nets with a new buffer are given in the table below.

=========  ==============  ==============
Net        Run 21          Run 24
=========  ==============  ==============
net886     0.394           0.064
net1964    0.336           0.120
net1651    0.332           0.204
net1981    0.320           0.153
net1645    0.316           0.179
net477     0.303           0.167
net1660    0.289           0.162
=========  ==============  ==============

The short nets from each driver to its new buffer read 0.020 or less.

5. Timing
=========

The flow's own timing of the changed paths, before and after each repair
round, is given in the table below. It rests on the router's extraction, and
its setup reads about 0.25 ns worse than sign-off's on this layout.

==========  ==============  ==============  ==============  ==============
Round       Setup before    Hold before     Setup after     Hold after
==========  ==============  ==============  ==============  ==============
shift       +5.26           +0.07           +5.26           +0.07
func        -0.09           -0.53           +0.01           +0.07
mbist       +0.01           -0.06           +0.01           +0.11
==========  ==============  ==============  ==============  ==============

Sign-off's figures of release 1.0 and of the ECO layout are given in the
table below.

=============================  ====================  ====================
Figure                         Release 1.0 (run 21)  Release 1.1 (run 24)
=============================  ====================  ====================
Setup, func, slow              +0.2545 ns            +0.2550 ns
Setup, mbist, slow             +0.2981 ns            +0.2998 ns
Setup, shift, slow             +5.2691 ns            +5.2691 ns
Hold, every mode, fast         +0.1125 ns            +0.1125 ns
Power, workload                130.33 mW             130.47 mW
Static IR drop, VDD / VSS      1.02% / 0.99%         1.02% / 0.99%
Supply EM, file's rows         54.0% (Metal5)        54.0% (Metal5)
Supply EM, bound               47.4% (Metal1)        47.3% (Metal1)
Largest tap, 1.25 times peak   31.0 mA               31.0 mA
Trunks on rule, drawn faults   320 of 320, 0         320 of 320, 0
Reset crosstalk, worst         0.394 (FAIL)          0.277
Placed cells                   62,462                62,641
Cell area                      1,064,608 um2         1,067,372 um2
Wire length                    4,185,471 um          4,223,084 um
=============================  ====================  ====================

The cell area is sign-off's, without fill. The crosstalk of release 1.0 was
measured by the check written for this release.

6. Router markers
=================

The trunk ECO of run 24 took two rounds. In those rounds the router noted one
marker that it does not count, a supply shape under a keep-out of the round,
as in release 1.0 (record Uncounted Router Markers of Run 21). The router's
own DRC of the saved databases ``eco_1_function``, ``eco_4_repair``,
``eco_5_trunk`` and ``6_final`` found no marker, and it now runs as an own
check on the final database.

7. What was not run
===================

The scan chains of the new flops were checked only by the shift simulation
of every chain on the final netlist. The hold of the new flops on the
changed scan links rests on the repair of the shift round and sign-off's
shift mode. The kit's extra DRC rules, its density rules and the stricter
antenna deck are outside ``make signoff``, and their runs on the release 1.1
layout are given in the record Release 1.1.
