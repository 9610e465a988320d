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

2 Clocks and constraints
========================

``clk`` is the only functional clock input (7.5 ns). The register file runs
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
results 3.0 ns, the AXI4-Lite ports 7.5 ns and the TAP 10 ns.

3 Resets
========

Each reset clears its own domain only. ``rst_n`` resets the engine,
``axil_aresetn`` the register file and ``trst_n`` the TAP. Both ``rst_n`` and
``axil_aresetn`` are asserted asynchronously and released through
synchronizers inside the block. ``trst_n`` is timed against ``tck``. While a
domain is in reset, its ports accept nothing. The behaviour of each reset
alone is given in the Leros-IME Interface Specification, section 7.

4 Power
=======

The chip feeds each rail from TopMetal2 at six taps on the block's TopMetal1
trunks: three on the north edge and three on the south edge, at one sixth,
one half and five sixths of the core width. Each trunk runs the full height
of the core and is wide enough for 25 mA at 60% of the DC current-density
limit of TopMetal1. The static IR drop within the block is specified up to
2% of the supply at 1.25 times peak power, measured from these taps. The
drop in the chip's own distribution to the taps comes on top of it and must
be budgeted by the chip.

5 Test
======

Full scan has 16 chains between ``scan_in[i]`` and ``scan_out[i]``, balanced
within 5%. Shift runs with ``test_mode`` and ``scan_en`` at 1 and ``clk`` at
25 MHz. In test mode the register-file clock is replaced by ``clk`` and the
reset synchronizers are bypassed. The TAP's own flops are not on the chains.

The MBIST is started through the TAP instruction MBIST_CTRL and read through
MBIST_STATUS. A start is accepted only while the engine is idle. An accepted
run destroys the memory contents, so the engine must be reset with ``rst_n``
afterwards. The status must be read before that reset.

6 Hand-off views
================

The views of the routed block are built by ``make views`` from the final
layout and are written under ``build/flow/views/``. Each is listed in the
table below, with the way it was made.

============  =================================  ===============================================
View          File                               Made by
============  =================================  ===============================================
Layout        ``gds/leros_ime.gds``              Stream of the final DEF, with the standard cells
                                                 and SRAMs of the PDK merged
Abstract      ``lef/leros_ime.lef``              Abstract of the final layout
Netlist       ``verilog/leros_ime.v``            Final netlist, filler and decap cells included
Timing        ``lib/leros_ime_CORNER.lib``       Timing model of the functional mode, written
                                                 for one corner at a time
Parasitics    ``spef/leros_ime_CORNER.spef``     Extraction of the final layout with the PDK's
                                                 rules, capacitance scaled for each corner
Constraints   ``constraints/MODE.sdc``           Copies of the block's SDC files, with
                                                 ``clocks.tcl`` and ``ports.tcl``
============  =================================  ===============================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the modes are ``func``, ``mbist`` and ``shift``.
The SRAMs are modelled with the kit's own views at all three corners.

The abstract has 479 pins, as the final DEF does. The 473 signal pins lie on
Metal3 and Metal4. The six supply pins ``VDD_1`` to ``VDD_3`` and ``VSS_1``
to ``VSS_3`` belong to the nets ``VDD`` and ``VSS`` and lie on TopMetal1,
each with one port on the north edge and one on the south edge, so the
chip's supply connections must match them by pattern. Every layer from
Metal1 to TopMetal1 is blocked over the whole block.

Each timing model is written in a session with only that corner's libraries
loaded, because with several corners loaded the fast model takes the slow
clock-to-output delays. The constraints that the models were written under
stand in ``lib/leros_ime_func.sdc``. They are ``func.sdc`` without the input
driving cell, which would otherwise add its delay to every input arc before
the chip adds its own driver. The setup and hold checks of the models include
the 5% OCV derate, while the clock-to-output arcs and the clock tree delays
do not. Exceptions with a ``-to`` point, such as the bounds on the ``tck``
crossings, are left out, so the models can be tighter than the block's own
timing on those paths.

The PDK's extraction rules hold one nominal model. The typical SPEF file is
that extraction, and the slow and fast files scale its capacitance by 1.12
and 0.88 (the ``C_UNIT`` line), as sign-off does. Both are estimates, and so
are the slow and fast timing models that rest on them.

The SDC files need the sign-off helper that ``ports.tcl`` sources, because
the port budgets count from the mean clock arrival at the block's registers.
