.. ============================================================================
.. eco_dead_cells.rst
.. Cells left without a load by the ECO
.. ============================================================================

======================================
Cells Left without a Load by the ECO
======================================

1. Cause
========

The release 1.1 patch moves two sets of pins to new logic. The input of the
port buffers of ``res_data[123:116]`` leaves the tie cell for the new frame
registers, and the data input of ``u_axil_regs/rdata_q[16]`` leaves its old
cone for the new read decode. The cells that fed only those pins stayed in
the release 1.1 layout (run 24) with nothing behind them. The specification
requires every cell to serve the function.

A cell is taken as serving the function when some path from its output,
through combinational cells and buffers, ends on an input of a register,
latch, clock gate or macro, or on an output port. Tie, fill and decap cells
and antenna diodes are not judged. The own check (``make check-dead-cells``)
applies this rule to the netlist written from a layout. On release 1.1 it
reports the following::

    judged 60279 cells, set aside 27 sg13g2_antennanp, 1849 sg13g2_tiehi, 500 sg13g2_tielo
    _039748_                                                 sg13g2_a22oi_1
    _039749_                                                 sg13g2_nand2_1
    hold22592                                                sg13g2_dlygate4sd3_1
    hold27048                                                sg13g2_dlygate4sd3_1
    hold27087                                                sg13g2_buf_1
    hold27139                                                sg13g2_buf_1
    rebuffer142                                              sg13g2_buf_1
    dead_cells: FAIL 7 cells reach no register, macro or output port

``rebuffer142`` sat between the tie cell and the result port buffers. The
other six cells form the old data path of ``rdata_q[16]``, a gate pair
followed by four hold buffers.

2. Fix
======

The patch stage now finds such cells by the same rule in the database, after
the rewiring and before the new cells are legalized. It removes them, and it
removes every net that loses its driver. Each net that keeps its driver but
loses a pin has its wire removed and is routed again with the patch. The
removed cells are written to ``eco_1_function_removed_cells.txt`` in the flow
folder, and they leave the list of release cells that bounds the timing
repair. A repair round renames any new buffer that takes the name of a
removed cell, because the frozen check would pair it with the release cell.

The removed cells are listed in the table below. They also stand in the
``except`` list of the ``[frozen]`` table.

================  ========================  ======================================
Cell              Master                    Function in release 1.0
================  ========================  ======================================
``rebuffer142``   ``sg13g2_buf_1``          tie cell to result port buffers
``_039748_``      ``sg13g2_a22oi_1``        read data bit 16, first gate
``_039749_``      ``sg13g2_nand2_1``        read data bit 16, second gate
``hold22592``     ``sg13g2_dlygate4sd3_1``  hold buffer of ``rdata_q[16]``
``hold27048``     ``sg13g2_dlygate4sd3_1``  hold buffer of ``rdata_q[16]``
``hold27087``     ``sg13g2_buf_1``          hold buffer of ``rdata_q[16]``
``hold27139``     ``sg13g2_buf_1``          hold buffer of ``rdata_q[16]``
================  ========================  ======================================

3. Result
=========

Run 25 built the ECO again on the tree's release 1.0 database (equal to run
21's) with the removal step, in 4 min 24 s on four threads for the patch,
repair and trunk stages. The stage log reads::

    eco_dead_cells: 7 cells removed, 6 nets lose a pin, 7 nets removed
    eco_function: 226 nets routed again

No repair round took the name of a removed cell. The own check and the
sign-off groups ``frozen``, ``equiv`` and ``rtl`` were run on the result.
Their figures are given in the table below, against release 1.0 and
release 1.1.

==========================  ============  ============  ============
Figure                      Run 21        Run 24        Run 25
==========================  ============  ============  ============
cells judged                60,100        60,279        60,273
cells without a load        0             7             0
cells_added                 --            179           180
cells_removed               --            0             7
cells_resized               --            0             0
cells_moved                 --            0             0
nets_rerouted               --            453           457
==========================  ============  ============  ============

The ``equiv`` check passed 6 of 6 items and ``rtl`` 7 of 7, with 101 of
31,028 compare points resting on random cycles as in run 24. The worst slack
after the last repair round read +0.01 ns setup and +0.11 ns hold, as in run
24. The repair rounds added 55 buffers, against 54 in run 24, and six of
them came out in other sizes than in run 24.

The frozen, equiv and rtl figures above come from a build of the same
stages on a copy of the release 1.0 database before run 25, whose stage logs
read alike. The whole sign-off of the release 1.2 layout is in the record
Release 1.2.
