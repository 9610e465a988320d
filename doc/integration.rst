.. ============================================================================
.. integration.rst
.. Leros-IME integration notes
.. ============================================================================

==============================
Leros-IME Integration Notes
==============================

1 Block
=======

``leros_ime`` is delivered as one flat hardened block in IHP SG13G2. It has
no power domains and one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal.
Signals are routed on Metal1 to Metal5, and the supply grid reaches up to
TopMetal1. TopMetal2 over the block belongs to the chip.

The pins stand on the edges given in the table below. East and west pins are
on Metal3 and north and south pins on Metal4.

=====  ================================================================
Edge   Ports
=====  ================================================================
west   ``cur_*``, ``ref_*`` (at the mouths of the macro channels)
east   ``fv_*``, ``res_*``
north  ``axil_*`` including the clock output ``axil_aclk``, TAP ports
south  ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  ================================================================

Release 1.1 adds the frame number to each result and the layout revision to
PARAMS, as given in the table below. Release 1.2 has the same function and
reads the same layout revision. Release 2.0 has the function of release 1.2
at 150 MHz, as a new layout, and reads layout revision 2. Release 2.1 is the
clock-gated build of release 2.0, with the same function, ports, clocks and
budgets, and reads layout revision 3. Release 2.2 is release 2.1 laid out
again with spare cells and revision cells (section 8), and reads layout
revision 4. The outline and the ports' places are those of release 1.0 up to
release 2.0. Release 2.1 has a smaller outline, given in section 1.1, and
release 2.2 keeps it.

=============================  ============  ======================  ======================  ======================  ======================
Field                          Release 1.0   Releases 1.1 and 1.2    Release 2.0             Release 2.1             Release 2.2
=============================  ============  ======================  ======================  ======================  ======================
``res_data[123:116]``          0             frame number, mod 256   frame number, mod 256   frame number, mod 256   frame number, mod 256
``res_data[127:124]``          0             0                       0                       0                       0
PARAMS (0x18) bits [23:16]     0             1 (layout revision)     2 (layout revision)     3 (layout revision)     4 (layout revision)
PARAMS at six lanes            0x0000_0A06   0x0001_0A06             0x0002_0A06             0x0003_0A06             0x0004_0A06
=============================  ============  ======================  ======================  ======================  ======================

The frame number counts from 0 after the core reset and follows the
macroblock position (Leros-IME Interface Specification, section 4.3).

1.1 Outline and pins of releases 2.1 and 2.2
--------------------------------------------

The gates of release 2.1 replace enable multiplexers, so its scan netlist
covers 51.2% of the release 2.0 core. The core therefore shrinks at the same
ratio to hold the specified 53% starting utilization (Leros-IME
Specification, section 15.4). The outlines are given in the table below.

===========  ======================  ======================  ==============
Release      Die (um)                Core (um)               Die area (um2)
===========  ======================  ======================  ==============
1.0 to 2.0   2,697.12 x 1,651.86     2,616.48 x 1,636.74     4,455,265
2.1, 2.2     2,654.88 x 1,625.40     2,574.24 x 1,610.28     4,315,241
===========  ======================  ======================  ==============

Every port keeps its edge, layer and order. Release 2.2 has release 2.1's
die, core, pins, pin places, trunks and taps exactly (the pin sections of the
final DEFs of runs 48 and 50 are equal), so it drops into the chip's slot of
release 2.1. The places of the signal pins are given in the table below,
written by ``scripts/pin_table.py`` from the final DEF of run 48. A place is the pin's centre along its edge from
the die origin.

=====  ================  ======  ====  =========  =========
Edge   Port              Layer   Pins  From (um)  To (um)  
=====  ================  ======  ====  =========  =========
west   ``cur_tdata``     Metal3    64     150.57     287.91
west   ``cur_tlast``     Metal3     1     290.01     290.01
west   ``cur_tready``    Metal3     1     292.11     292.11
west   ``cur_tuser``     Metal3     1     294.21     294.21
west   ``cur_tvalid``    Metal3     1     296.31     296.31
west   ``ref_tdata``     Metal3    64     590.31    1156.05
west   ``ref_tlast``     Metal3     1    1160.25    1160.25
west   ``ref_tready``    Metal3     1    1164.45    1164.45
west   ``ref_tuser``     Metal3     1    1168.23    1168.23
west   ``ref_tvalid``    Metal3     1    1172.43    1172.43
east   ``res_data``      Metal3   128      90.93     798.63
east   ``res_ready``     Metal3     1     804.51     804.51
east   ``res_valid``     Metal3     1     809.97     809.97
east   ``fv_data``       Metal3    64     898.17    1513.05
east   ``fv_ready``      Metal3     1    1522.71    1522.71
east   ``fv_valid``      Metal3     1    1532.37    1532.37
north  ``axil_aclk``     Metal4     1    1525.20    1525.20
north  ``axil_araddr``   Metal4     8    1533.36    1590.96
north  ``axil_aresetn``  Metal4     1    1599.12    1599.12
north  ``axil_arready``  Metal4     1    1607.28    1607.28
north  ``axil_arvalid``  Metal4     1    1615.44    1615.44
north  ``axil_awaddr``   Metal4     8    1623.60    1681.20
north  ``axil_awready``  Metal4     1    1689.36    1689.36
north  ``axil_awvalid``  Metal4     1    1697.52    1697.52
north  ``axil_bready``   Metal4     1    1705.68    1705.68
north  ``axil_bresp``    Metal4     2    1713.84    1722.00
north  ``axil_bvalid``   Metal4     1    1730.16    1730.16
north  ``axil_rdata``    Metal4    32    1738.32    1992.72
north  ``axil_rready``   Metal4     1    2000.88    2000.88
north  ``axil_rresp``    Metal4     2    2009.04    2017.20
north  ``axil_rvalid``   Metal4     1    2025.36    2025.36
north  ``axil_wdata``    Metal4    32    2033.52    2287.92
north  ``axil_wready``   Metal4     1    2296.08    2296.08
north  ``axil_wstrb``    Metal4     4    2304.24    2328.72
north  ``axil_wvalid``   Metal4     1    2336.88    2336.88
north  ``tck``           Metal4     1    2425.68    2425.68
north  ``tdi``           Metal4     1    2457.36    2457.36
north  ``tdo``           Metal4     1    2489.04    2489.04
north  ``tms``           Metal4     1    2521.20    2521.20
north  ``trst_n``        Metal4     1    2552.88    2552.88
south  ``scan_in``       Metal4    16    1512.72    2549.04
south  ``scan_out``      Metal4    16    1541.04    2577.36
south  ``clk``           Metal4     1    1993.68    1993.68
south  ``rst_n``         Metal4     1    2027.76    2027.76
south  ``scan_en``       Metal4     1    2062.32    2062.32
south  ``test_mode``     Metal4     1    2096.40    2096.40
=====  ================  ======  ====  =========  =========

2 Clocks and constraints
========================

``clk`` is the only functional clock input: 6.667 ns (150 MHz) in release
2.0, 7.5 ns in releases 1.0 to 1.2. The register file runs
on ``lite_clk``, divided by two inside the block, and the AXI4-Lite master
must take its clock from the output ``axil_aclk``. The budgets of the AXI4-Lite
ports count from that pin. ``tck`` is asynchronous to both.

The block is timed with the SDC files in ``constraints/``, one per mode
(``func.sdc``, ``mbist.sdc``, ``shift.sdc``), each built from ``clocks.tcl``
and ``ports.tcl``. Port budgets count from the mean clock arrival at the
block's registers. At the chip level the same budgets hold: inputs of the
final-vector link arrive at most 3.0 ns after the clock edge and its
``fv_ready`` output is needed 1.9 ns before the next edge, so the chip's
wiring on that link must stay short. The stream inputs have 3.4 ns, the
results 3.0 ns, the AXI4-Lite ports 7.5 ns and the TAP 10 ns, in ns at either
grade. At 150 MHz ``axil_aclk`` has a period of 13.333 ns.

3 Resets
========

Each reset clears its own domain only. ``rst_n`` resets the engine,
``axil_aresetn`` the register file and ``trst_n`` the TAP. Both ``rst_n`` and
``axil_aresetn`` are asserted asynchronously and released through
synchronizers inside the block. ``trst_n`` is timed against ``tck``. While a
domain is in reset, its ports accept nothing. The behaviour of each reset
alone is given in the Leros-IME Interface Specification, section 7.

The first access after each reset is taken as follows. After ``rst_n`` both
streams restart at a frame start, and results and ``fv`` transfers are
numbered from 0 again. After ``axil_aresetn`` the first register access is
taken when its ready rises, and after ``trst_n`` the first ``tck`` edge counts.

The source of the final vectors must be reset together with the core. When
``rst_n`` is asserted it withdraws any ``fv`` transfer that it offers, and its
first transfer after the release carries the vectors of the first macroblock
sent after the release. The block counts transfers and cannot tell which
macroblock they belong to, so a source that keeps its own numbering across the
reset makes every later correction use the vectors of another macroblock, and
no error is flagged.

4 Power
=======

The chip feeds each rail from TopMetal2 at six taps on the block's TopMetal1
trunks: three on the north edge and three on the south edge, near one sixth,
one half and five sixths of the core width. Each trunk is 6 um wide and runs
the full height of the core. The abstract gives each rail one pin, ``VDD``
and ``VSS``, with its six tap ports. Up to release 2.0 the VSS trunks stand
at x = 468.40, 1,340.56 and 2,212.72 um. In release 2.1 they keep their
shares of the narrower core and stand at x = 461.49, 1,319.57 and 2,177.65
um, with each VDD trunk 10 um further east, and the north taps move with the
north edge to y = 1,620.40 um. The chip's TopMetal2 feed must move with them.

Release 2.1 draws 105.6 mW on the peak workload in sign-off's power run,
against 146.8 mW in release 2.0, so every tap carries less current. Release
2.2 draws 107.9 mW, the spare cells' clock pins included, on the same trunks
and taps. Each trunk and the TopVia1 array under each tap stay sized for 40
mA at 60% of the DC limit.

The current of each tap at 1.25 times the peak power is given in the table
below. The block's rail EM check solves the supply network as drawn twice,
with the ports of each SRAM supply pin joined only through the block's grid
and with them joined inside the macro, because the SRAM views do not give the
resistance between them. The third figure is the supply EM check on the
current file of sign-off's IR run. The feed at each tap must carry the
largest of the three. All figures are from run 50, the layout of release
2.2, beside the feed of the same tap in release 2.1 (run 48).

=====  =====  ==========  ===========  ============  ===========  =========  ===========
Rail   Edge   x (um)      Ports apart  Ports joined  IR run       Feed       Feed, 2.1
                          (mA)         (mA)          (mA)         (mA)       (mA)
=====  =====  ==========  ===========  ============  ===========  =========  ===========
VDD    south      471.49        22.70         23.53        23.25       23.5         23.1
VDD    south    1,329.57        26.09         30.57        29.09       30.6         29.8
VDD    south    2,187.65        17.31         16.00        16.65       17.3         16.8
VDD    north      471.49        15.71         13.63        14.07       15.7         15.5
VDD    north    1,329.57        16.40         15.53        15.65       16.4         16.2
VDD    north    2,187.65        14.13         13.09        13.62       14.1         13.8
VSS    south      461.49        22.68         23.99        22.75       24.0         23.6
VSS    south    1,319.57        26.69         32.33        29.31       32.3         31.5
VSS    south    2,177.65        16.77         15.17        16.72       16.8         16.2
VSS    north      461.49        15.61         13.00        14.18       15.6         15.4
VSS    north    1,319.57        16.49         15.02        15.59       16.5         16.2
VSS    north    2,177.65        14.11         12.83        13.79       14.1         13.8
=====  =====  ==========  ===========  ============  ===========  =========  ===========

The largest current at a tap is 32.3 mA, at the south end of the middle VSS
trunk, against 31.5 mA in release 2.1 and 39.9 mA in release 2.0. All six
taps of a rail together carry 111.2 mA at 1.25 times the peak power, against
110.0 mA in release 2.1. Note that the taps share the current through the
block's own grid, so a feed that is weaker at one tap moves current onto the
others.

The static IR drop within the block, measured from these taps, is 0.74% on
VDD and 0.72% on VSS in sign-off's IR run at the peak workload's power (run
50). The rail EM check's own solve gives up to 0.87% and 0.80%. Scaled to
1.25 times the peak power the larger is 1.09%, against the specification's
2%. The drop in the chip's own distribution to the taps adds to it and must
be budgeted by the chip.

5 Fill
======

The block carries no Activ or metal fill, and its timing was signed off
without fill. The kit's density rules therefore fail on the block alone (run
record Trunk Rule after the ECO, section 5), and the chip must fill it. At
sign-off of release 2.2 the worst setup slack is +0.122 ns in the functional
and MBIST modes at the slow corner and the worst hold slack +0.110 ns at the
fast corner (run 50). The setup slack is what the chip's fill may take from
the block's paths.

6 Test
======

Full scan has 16 chains between ``scan_in[i]`` and ``scan_out[i]``, of 539 to
548 flops in release 2.2 (run 50). The spare flops are on no chain. Shift runs with ``test_mode`` and ``scan_en`` at 1 and ``clk`` at
25 MHz. In test mode the register-file clock is replaced by ``clk`` and the
reset synchronizers are bypassed. The TAP's own flops are not on the chains.
A shift replaces the contents of every register on the chains, the register
file's configuration included, so after scan the block needs ``rst_n`` and
``axil_aresetn`` and its configuration written again. From release 2.1 on every
clock gate passes the clock while ``scan_en`` is 1.

The MBIST is started through the TAP instruction MBIST_CTRL and read through
MBIST_STATUS. A start is accepted only while the engine is idle. An accepted
run destroys the memory contents, so the engine must be reset with ``rst_n``
afterwards. The status must be read before that reset.

7 Hand-off views
================

The views of the routed block are built by ``make views`` from the final
layout after ``make signoff``, and are written under ``build/flow/views/``.
The target takes the reports from the sign-off run and the own checks, and it
stops with the target to run when one of them is missing, older than the final
layout or without its verdict line. Each view is listed in the table below,
with the way it was made.

==============  =========================================  ====================================================
View            File                                       Made by
==============  =========================================  ====================================================
Layout          ``gds/leros_ime.gds``                      Stream of the final DEF, with the standard cells and
                                                           SRAMs of the PDK merged
Abstract        ``lef/leros_ime.lef``                      Abstract of the final layout, every layer from
                                                           Metal1 to TopMetal1 blocked
Netlist         ``verilog/leros_ime.v``                    Final netlist, filler and decap cells included
Parasitics      ``spef/leros_ime_CORNER.spef``             Sign-off's extraction with the PDK's rules,
                                                           capacitance scaled for slow and fast (estimates)
Timing model    ``lib/leros_ime_CORNER.lib``               Timing model of the functional mode from sign-off's
                                                           port paths, one corner a session (slow and fast
                                                           are estimates)
Model SDC       ``lib/leros_ime_func_CORNER.sdc``          The written functional constraints of the corner
                                                           without their driving cells
Constraints     ``constraints/leros_ime_MODE_CORNER.sdc``  Each mode's constraints read at one corner and
                                                           written back out, port delays as numbers
Supply EM       ``reports/supply_em.txt``                  Own supply EM check, on the file's rows and on the
                                                           bound, with the tap currents
IR drop         ``reports/ir_drop.txt``                    Sign-off's worst drop and place per rail, scaled to
                                                           1.25 times peak, with the tap currents
Scan shift      ``reports/scan_shift.txt``                 Shift simulation of every chain on the final netlist
MBIST           ``reports/mbist.txt``                      MBIST simulation on the final netlist, one injected
                                                           stuck-at bit
Reset           ``reports/reset_*.txt``                    Four-state reset simulation, RTL and final netlist,
                                                           both reset orders
Crosstalk       ``reports/crosstalk.txt``                  Own check of crosstalk on every net into a set or
                                                           reset pin, worst nets first (specification, 15.6)
SDC check       ``reports/sdc_slack.txt``                  Port slack of the written constraints against
                                                           sign-off's, per mode, corner and port group
Model check     ``reports/model_slack.txt``                Port slack of each timing model as the one cell of
                                                           a wrapper against sign-off's, per corner and group
==============  =========================================  ====================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the modes are ``func``, ``mbist`` and ``shift``.
The SRAMs are modelled with the kit's own views at all three corners.

The abstract has 475 pins, as the final DEF does. The 473 signal pins lie on
Metal3 and Metal4. The supply pins ``VDD`` and ``VSS`` lie on TopMetal1, each
with six ports, one at each end of the rail's three trunks.

The constraints are written by sign-off's own timer from sign-off's export
of the final layout. The timing models are written from the same timer's
port paths, one corner a session. For every port, check and transition the
session takes the worst path of each clock under the corner's full
functional constraints, derates and driving cells included, and the arc is
that path measured from the model pin. The tables are scalar, so a model
holds at one point only: the written driving cell (``sg13g2_buf_4`` at zero
input transition) and the written 20 fF load. A chip that drives or loads
the pins otherwise must time them with the written constraints.

The model pins and their arcs are given in the table below.

==================  ================  ===============================================
Pins                Related pin       Arcs
==================  ================  ===============================================
Streams, ``fv_*``,  ``clk``           Setup and hold of each input, clock to output
``res_*``, scan                       (early and late) of each output
AXI4-Lite           ``axil_aclk``     As above, related to the forwarded clock pin
``axil_aclk``       ``clk``           One rising-edge arc, the late latency of the
                                      forwarded clock
``tdi``, ``tms``,   ``tck``           Setup and hold, clock to output on the falling
``tdo``                               edge, recovery and removal of ``trst_n``
==================  ================  ===============================================

The chip must define the register-file clock on the model's ``axil_aclk``
pin, generated from ``clk`` and divided by 2, and ``axil_aclk`` on its port
from that pin, as the model's constraints do. The AXI4-Lite arcs are then
checked 13.333 ns after launch, as the block captures them. Their values
assume that the chip credits the common latency of the two clocks, which
every timer with clock reconvergence pessimism removal does. The forwarded
clock has one latency in the model, its late one, because the timer takes
one arc for a generated clock's source. Its early latency at the slow corner
is 0.346 ns lower (release 1.2), which the chip's own paths on
``axil_aclk`` do not see.

Each input pin carries its net's total capacitance and, as rise and fall
capacitance, the load that gives the written driving cell the delay that
sign-off found into the block's RC net. The two differed by up to 7 ps on
``clk``. The late clock-to-output arc of each pair carries an always-true
``sdf_cond``, because the timer keeps one of two unconditioned arcs between
the same pins. The chip must apply its OCV derates to its own cells only and
set a derate of 1.0 on the block's instance, because the model's arcs
already hold the block's 5%. The resets ``rst_n`` and ``axil_aresetn`` have
no arc and are bounded by the ``set_max_delay`` lines of the written
constraints. The models describe the functional mode only and hold no
minimum period or pulse width. The reader warns that arcs start at an output
pin (message 1212 of the timer), and sign-off's timer suppresses the same
message.

Read as the one cell of a wrapper under its corner's constraints, each model
gives sign-off's port slack of every port group within 0.002 ps at all three
corners (run record Hand-off Views, One Corner a Time, section 9).

The PDK's extraction rules hold one nominal model. The typical SPEF file is
that extraction, and the slow and fast files scale its capacitance by 1.12
and 0.88 (the ``C_UNIT`` line), as sign-off does. Both are estimates, and so
are the slow and fast timing models that rest on them.

The block's own SDC files source the sign-off command's helper, because the
port budgets count from the mean clock arrival at the block's registers. The
written files in ``constraints/`` need no helper. Each is written with one
corner loaded, and gives each port delay as a number against the clock edge:
the budget plus the arrival at the register nearest the mean, late for
``-max`` and early for ``-min``. That arrival differs by corner, so a file
must be read only at its own corner. Each exception keeps the comment with
its reason. The names are flat, for the hand-off netlist only. Read at their
corners, the files give sign-off's port slack of every port group within
0.002 ps in all three modes (run record Hand-off Views, One Corner a Time).

8 Spare cells and metal-only fixes
==================================

From release 2.2 on the block carries 62 clusters of spare cells, so that a
fix found after the chip's tape-out can be made in metal alone (Leros-IME
Specification, sections 18.3 to 18.5). Each cluster holds two each of
``nand2``, ``nor2`` and ``inv``, one each of ``and2``, ``or2``, ``xor2``,
``mux2``, ``a21oi``, ``o21ai``, ``nand3`` and ``buf_4``, two scan flops with
reset, two antenna diodes and a tie-high cell, with a tie-low cell that holds
every spare input, and every fourth cluster a clock gate. The clusters stand
on the grid given in the table below, about their centres, and are fixed
there. A cell's name, ``spare_<column>_<row>_<cell><n>``, gives its column
and row, and ``make check-spares`` lists every cluster's centre.

=================  ========  ==========================================  ==================================================
Region             Columns   Column centres x (um)                       Row centres y (um)
=================  ========  ==========================================  ==================================================
macro channels     0 to 4    182, 470, 754, 1,041, 1,330                 222, 661, 1,100, 1,538 (rows 1, 4, 7, 10)
east region        5 to 10   1,613, 1,796, 1,976, 2,159, 2,339, 2,523    120, 351, 581, 808, 1,039, 1,270, 1,500 (rows 0,
                                                                         2, 3, 5, 6, 8, 9)
=================  ========  ==========================================  ==================================================

Every register lies within 155 um of a spare flop and within 164 um of a
cluster centre (run 50). The spare flops and gates have their clock pins on
``clk``, balanced by the tree like any other sink, and their flops are held
in reset, so the unused spares draw 0.82 mW, and 0.44 mW more in the tree
buffers that feed them alone.

A metal-only fix is written as a change file of the statements of section
18.5 of the specification, naming the spares to use and the cells to retire,
and laid out by ``make metal-eco`` on the released routed database. The
stage holds every cell, fill cell and unchanged wire and routes only the
changed nets, on Metal1 to Metal5. A fix therefore changes the masks of
Metal1 to Metal5 and Via1 to Via4 at most, and leaves the base layers,
TopVia1, TopMetal1, the pins and the grid as they are. The trial of record
Metal-only ECO Trial changed exactly those nine masks. A change of the layout
revision alone moves one read gate's input from the tie-low to the tie-high
of its pair, which abut, and changes only the masks that the record names
for it. The fix brings its own sign-off configuration with a ``[frozen]``
table against the released database.
