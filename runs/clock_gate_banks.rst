.. ============================================================================
.. clock_gate_banks.rst
.. Gates on the lane, ingest and register-file banks
.. ============================================================================

===========================================
Gates on the Lane, Ingest and Register File
===========================================

1 Gates added
=============

Each bank of eight or more registers in the lanes and the stream ingest that
loads on an enable formed from registers is now clocked through its own
``clock_gate``, and its hold multiplexer has left the RTL. The lane gates take
``clk`` with the engine enable ANDed into their own, so no register sits
behind two gates. The gates are listed in the table below.

=============================================  =======================================  ==========
Instance                                       Enable                                   Registers
=============================================  =======================================  ==========
``g_lane[j].u_lane/u_upper_block_clock_gate``  ``engine_clock_enable & ~block_lower``   28 a lane
``g_lane[j].u_lane/u_lower_block_clock_gate``  ``engine_clock_enable & block_lower``    28 a lane
``g_lane[j].u_lane/u_combine_clock_gate``      ``engine_clock_enable & combine``        116 a lane
``g_lane[j].u_lane/u_whole_clock_gate``        ``engine_clock_enable & combine_whole``  16 a lane
``u_cur_ingest/u_mb_count_clock_gate``         ``taken & last_beat``                    10
``u_cur_ingest/u_frame_mark_clock_gate``       ``taken & (beat_q == 0)``                16
``u_ref_ingest/u_strip_count_clock_gate``      ``taken & last_beat``                    8
``u_ref_ingest/u_frame_mark_clock_gate``       ``taken & (beat_q == 0)``                16
=============================================  =======================================  ==========

With six lanes this is 28 gates in front of 1,178 registers.

2 Register file
===============

The width, height and lambda bytes of the register file were gated on
``lite_clk`` at first. The lite_reset run of the top-level bench then failed
in the two-state simulator::

    BENCH FAIL axil: FRAME after reset (0x08) read 0x00000000, expected 0x00002c4f at 190000
    BENCH FAIL axil: LAMBDA after reset (0x0c) read 0x00000000, expected 0x00000004 at 217000

``lite_rst_n`` comes from the synchronizer's second flop, which starts at 0
in that simulator, so the reset has no falling edge at time zero. Registers
on the free-running clock take their reset values at the clock edges during
the reset, and the gated bytes never did. The hardware would reset them, but
the 24 registers load a few times per stream on the half-rate clock, so they
keep their multiplexers rather than gain a reset-hold register per gate.

The lanes and the ingest are not affected, because every gated register
there either has no reset or resets to zero. Note that this holds only
because the simulator starts registers at zero. A gated register with a
non-zero reset value will fail the same way.

3 Unit benches
==============

The results are given in the table below. Each bench was run in the
four-state simulator on the tree and on a patched copy.

===============  ==================================  ===================================================================================
Bench            Tree                                Patched copy
===============  ==================================  ===================================================================================
sad_lane         pass, 10,343 checks over 46 groups  ``lane_combine_without_engine``: ``partition 1 reads 4377, expected 10907 (stall)``
sad_lane         pass                                ``lane_combine_closed_in_scan``: ``0 of 9 partition sums moved with scan_en high``
stream_ingest    pass, 97,356 checks                 ``mb_count_every_beat``: ``mb_written 1 during macroblock 0``
infra_axil_regs  pass, 865 checks                    ``lambda_on_every_write``: ``cfg_lambda 00, expected c3 (enable cleared)``
===============  ==================================  ===================================================================================

A patched copy is made and run as follows, here for the first patch::

    python3 scripts/eco_source.py --out build/gate_fault --copy rtl --copy tb --copy tests \
        --copy model --copy design.json --patch tests/cases/clock_gates/lane_combine_without_engine.patch
    make unit-sad_lane UNIT_ROOT=build/gate_fault UNIT_DIR=build/gate_fault/unit

The lane has no reset, so its bench judges the outputs from the end of the
first group on and tests no reset.
