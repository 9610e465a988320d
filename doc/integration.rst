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
