.. ============================================================================
.. trial_150mhz.rst
.. Trial netlist and first layout at 6.667 ns
.. ============================================================================

================================
Trial Netlist at 6.667 ns
================================

1 Run
=====

Run 27 is the first synthesis of release 1.2's function with the flow
constraints at 6.667 ns, followed by the layout stages as far as they went.
The RTL is that of commit 91962d9, before any change for the faster clock.
Synthesis, placement, the clock tree and routing used the tree's stages at
four threads. The floorplan stage still sized the core from the netlist at
53%, so this layout has a die of 2,700.00 by 1,655.64 um, 2.9 by 3.8 um larger
than the kept outline. The floorplan now keeps the outline (commit b975752),
and the start figures below are given on both.

2 Netlist
=========

The table below compares the netlist with release 1.2's, which was
synthesized at 7.5 ns. Cell area counts standard cells without macros.

==========================  ==================  ==================
Figure                      7.5 ns (rel. 1.2)   6.667 ns (run 27)
==========================  ==================  ==================
Cells                       47,684              47,894
Buffers                     2,715               2,487
Flops                       8,856               8,856
Cell area (um2)             797,556             797,912
Scan netlist area (um2)     919,767             924,625
Start utilization, kept     52.95%              53.06%
core of 4,282,498 um2
==========================  ==================  ==================

The faster clock costs 356 um2 of cell area in synthesis, and the scan
netlist starts 0.06 point over 53%. Judged within 0.5 point, the grade has
0.44 point of the kept core for the changes that the paths below ask for,
about 18,800 um2, or some 290 scan flops. Against 53% exactly, as the plan
review's third reading counts it (finding T3), nothing is left.

3 Placed Timing
===============

At detailed placement (slow corner, scan flops, clock gates, 5% derate and
250 ps of setup uncertainty in, ideal clocks) two endpoints fail:

::

    u_correction/chosen_vector[1]$_DFFE_PP_/D      -0.169  (recost loop)
    u_window_read/window_capture_q[5][11]$_DFF_P_/D  -0.020  (window read)
    setup WNS -0.169 ns, TNS -0.190 ns, cell area 989,904 um2 after placement

The ports keep positive slack at placement, before the clock tree moves the
port registers' clocks: stream inputs +0.320 ns (``cur_tvalid`` to
``u_cur_ingest/frame_mark_q[10]``), ``cur_tready`` +0.168 ns, final vectors in
+0.115 ns (``fv_data[1]`` to ``u_correction/whole_pred[5]``), results out
+0.735 ns, scan outputs +0.589 ns.

After the clock tree the worst path is an SRAM read (``u_win_3`` clock to
``u_collar_win_3/read_q[1]``, -0.222 ns). Global routing reads WNS -0.44 ns,
TNS -34.2 ns, with 650 tracks of overflow on 473 gcell edges. Detailed routing
ends with no violation. The trunk ECO rounds did not converge: after six
rounds 11 to 19 trunk wires were still at single width, 24 to 37 pairs under
their table spacing and 3,079 layer changes on one cut, so the run stops
there.

4 Paths to Change
=================

Release 1.0's sign-off (functional mode, slow corner, routed, 7.5 ns, from
the release 1.2 release run) gives the endpoints that kept less than the
0.833 ns that the faster clock takes away. Of 262 such endpoints, 220 are SRAM
reads and 29 are in the correction. The others are listed below.

=====================================================  ========================================  =======
Endpoint                                               Startpoint                                Slack
=====================================================  ========================================  =======
``u_cur_ingest/cur_err``                               ``cur_tlast``                             0.364
``u_window_read/window_row[97]``                       ``u_search_ctrl/token_rotate_q[2][1]``    0.498
``g_lane[0].u_lane/left_half_q[9]``                    ``g_lane[0].u_lane/difference_q[1][0]``   0.581
``g_lane[5].u_lane/difference_q[1][7]``                ``u_window_read/current_row[8]``          0.591
``u_collar_win_7/expect_1_q``                          ``u_collar_win_7/data_q``                 0.733
``u_ref_ingest/ref_err``                               ``ref_tuser``                             0.815
=====================================================  ========================================  =======

These, the stream and result ports, the final-vector arrival and the recost
loop are the RTL changes of release 2.0. The SRAM reads are met by placing
their capture registers by the macros and by the macro clock schedule.

5 Frozen RTL
============

Run 28 is the RTL of commit 304102f, with the changes of section 4 to the
correction, the window rotation, the MBIST collars and the stream and result
ports, on the kept outline. Its figures against run 27 are given in the table
below. The flow stages are still those of release 1.0.

==================================  ===============  ===============
Figure                              Run 27           Run 28
==================================  ===============  ===============
Cells after synthesis               47,894           47,743
Flops                               8,856            8,878
Cell area after synthesis (um2)     797,912          800,503
Scan netlist area (um2)             924,625          927,534
Start utilization, kept core        53.06%           53.13%
Placed setup WNS                    -0.169 ns        +0.029 ns
Placed setup TNS                    -0.190 ns        0
Cell area after placement (um2)     989,904          994,431
Clock tree, worst setup             -0.222 ns        -0.212 ns
Global route WNS, TNS               -0.44, -34.2 ns  -0.52, -34.5 ns
Global route overflow (tracks)      650              1,024
Detailed route violations           0                0
==================================  ===============  ===============

Placed timing is within 5% of the period, so the RTL is frozen at this
commit. Every later miss lies in the SRAM reads: after the clock tree the
worst path runs from ``u_cur_0`` to ``u_window_read/queue_capture_q[0][18]``
(-0.212 ns), after global routing from ``u_win_3`` to
``u_collar_win_3/read_q[27]`` (-0.386 ns). The overflow lies at the east
mouths of the macro channels (x about 1,450 um, y 590 to 735 um), where the
lanes' difference registers and ``window_row`` cross into the logic region.

6 Not Checked
=============

The trial layout was not signed off, and its trunk rule, power grid and reset
nets were those of release 1.0's stages.
