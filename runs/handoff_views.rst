.. ============================================================================
.. handoff_views.rst
.. Hand-off views of run 12 and their constraints
.. ============================================================================

==========================
Hand-off Views of Run 12
==========================

1 Run
=====

``make views`` builds the GDS, abstract, netlist, SPEF and Liberty views as
before, and now also writes the constraints of each mode with the port delays
as numbers and copies the reports of the sign-off run and the own checks into
the same folder. It was run on copies of run 12's final layout, sign-off
output and own-check logs in a build folder of its own, with the layout held
at its date (``make -o``) so that the flow was not rebuilt. The ten layout
sessions ran one at a time on four threads and took 56 s in all.

The abstract, the netlist, the three SPEF files and the three Liberty models
came out byte for byte equal to the views of run 12.

2 Constraints
=============

Each mode's constraints (``func.sdc``, ``mbist.sdc``, ``shift.sdc``) are read
on the final DEF with the libraries and SPEF files of all three corners
loaded, and written back out with ``write_sdc``. The port budgets then stand
as numbers with ``-clock`` and ``-reference_pin``, so the sign-off command's
SDC procedures are not needed to read them. With all corners loaded, those
procedures pick the clock sink whose arrival lies nearest the mean at every
corner, so one file per mode serves every corner. The ``-library`` option of
the driving cells named the slow library and is taken out, so that a session
of one corner finds the cell in its own library.

The reference pins in the written files are given in the table below. The
AXI4-Lite ports count from ``axil_aclk``, which reaches no register, and have
no reference pin, as in the sources.

=====  =====  ====================================================
Mode   Clock  Reference pin
=====  =====  ====================================================
func   clk    ``g_lane[2].u_lane/difference_q[11][5]$_DFF_P_/CLK``
mbist  clk    ``u_win_6/u_macro/B_CLK``
shift  clk    ``u_nv_row/entry_q[36]$_DFFE_PP_/CLK``
all    tck    ``u_tap/dr_q[115]$_DFFE_PN0P_/CLK``
=====  =====  ====================================================

The mbist pin is an SRAM clock pin. Run in the layout tool, the SDC procedures
leave out only cells whose Liberty marks them as macros, and the kit's SRAM
Liberty does not. Sign-off runs them in OpenROAD, where the SRAMs are left out
by their LEF class.

3 Slack
=======

Each written file was read back in a session of its own on the same DEF,
libraries and SPEF files, and both readings were timed with setup at
slow_1p08V_125C and hold at fast_1p32V_m40C. ``make views-check`` compares the
worst slack of every path group, of its port paths alone and its count of
timed ends, and fails on a difference over 1 ps. In run 12 all 69 rows agreed
to 0.000 ps with the same counts::

    sdc_slack: PASS func, mbist, shift: every group within 1 ps, with the same timed ends

The worst slack of each path group is given in the table below, in ns. The
slow and fast SPEF files scale the nominal extraction, so these figures are
estimates.

=====  ============  ===========  ===========  ==========  ==========
Mode   Path group    Setup own    Setup        Hold own    Hold
                                  written                  written
=====  ============  ===========  ===========  ==========  ==========
func   clk           0.209        0.209        0.109       0.109
func   lite_clk      3.416        3.416        0.156       0.156
func   axil_aclk     6.097        6.097        0.144       0.144
func   tck           13.446       13.446       0.112       0.112
func   asynchronous  4.336        4.336        0.272       0.272
func   path delay    6.189        6.189        --          --
mbist  clk           0.263        0.263        0.122       0.122
mbist  lite_clk      3.416        3.416        0.156       0.156
mbist  axil_aclk     6.097        6.097        0.144       0.144
mbist  tck           13.446       13.446       0.112       0.112
mbist  asynchronous  4.336        4.336        0.272       0.272
mbist  path delay    6.189        6.189        --          --
shift  clk           25.913       25.913       0.109       0.109
shift  tck           8.446        8.446        0.112       0.112
shift  asynchronous  8.010        8.010        0.151       0.151
shift  path delay    6.189        6.189        --          --
=====  ============  ===========  ===========  ==========  ==========

These are the layout tool's readings of the hand-off SPEF files. Sign-off
gave 0.273 ns of setup and 0.112 ns of hold for func from its own extraction
and timer, and the layout tool gave 0.225 ns and 0.100 ns on sign-off's SPEF
files.

4 One Corner at a Time
======================

Sign-off reads each corner in a session of its own, where the SDC procedures
pick the reference pin for that corner alone. The written files keep the pin
that suits all three. Read one corner at a time, the port paths then differ
from the block's own constraints, as the table below gives for every port row
over 1 ps (in ns). The internal paths are unchanged.

=====  =====  ============  =======  ========  ========  ========
Mode   Check  Path group    Ports    Own       Written   Diff ps
=====  =====  ============  =======  ========  ========  ========
func   setup  clk           inputs   0.327     0.318     -9.2
func   setup  clk           outputs  0.685     0.648     -37.7
func   hold   clk           outputs  0.163     0.165     +2.1
mbist  setup  clk           inputs   0.330     0.332     +1.8
mbist  setup  clk           outputs  0.683     0.685     +1.2
mbist  hold   clk           inputs   0.155     0.157     +1.3
mbist  hold   clk           outputs  0.213     0.192     -21.3
shift  hold   clk           inputs   0.150     0.155     +5.4
shift  hold   clk           outputs  0.163     0.192     +28.5
shift  hold   asynchronous  inputs   0.146     0.151     +5.4
=====  =====  ============  =======  ========  ========  ========

Most of the difference is clock reconvergence pessimism rather than latency.
On ``fv_ready`` in func at the slow corner, the pin of the one-corner session
(``u_search_ctrl/window_b_addr[46]``) shares the tree with the launching
register down to ``clkbuf_2_0_0_clk`` and earns 123 ps of credit. The written
pin lies behind the lane clock gate and earns 68 ps, and its early arrival is
12 ps sooner, so that path loses 67 ps. A chip that times the block one corner
at a time with the written files sees its port paths up to 38 ps tighter and
up to 29 ps looser than under the block's own constraints.

5 Not Carried Over
==================

The written files were compared with the sources and with sign-off's own
write-out of the same constraints in run 12 (``effective.sdc`` of the slow
corner of each mode). Against the latter they agree line for line, once the
reference pins, the escaped names, the load unit and the library option are
set aside. Against the sources, the following is not carried over:

- the comments, which hold the written reason of every exception and case
  analysis, so the sign-off exceptions check would fail on the written files;
- the choice of reference pin in each session, which is fixed to one pin of
  this layout;
- the wildcards and collections, which stand expanded to the objects of this
  netlist (uncertainty per clock, drive on each of 282 inputs, load on each
  output, ``u_mbist_ctrl/run_q*`` to its one register pin);
- the hierarchical names, which are written flat with the divider escaped
  (``u_clock_reset\/u_lite_buf/X``) and match only the flat hand-off netlist;
- the separate cell and net derates, which are merged into one
  ``set_timing_derate -early 0.95`` and one ``-late 1.05`` with the same
  effect.

The written files add ``set_propagated_clock`` on every clock, which the SDC
procedures set once the tree is built, and zero input transitions on the
driving cells, which were the defaults. Values are in ns and pF, the units of
the kit's Liberty, and no ``set_units`` line is written.

6 Reports
=========

The views target copies the reports from the sign-off output folder and the
own-check folder. It stops with the target to run when one is missing, older
than the final DEF, or without its verdict line, and when sign-off read
another DEF than the final one. The IR report is assembled from sign-off's
``ir`` check, its IR logs and the tap table of the supply EM check. The
verdict lines of run 12 were::

    supply_em.txt: supply_em: PASS every supply wire and via within 60% at 1.25 times peak
    ir_drop.txt: ir: PASS VDD 1.018%, VSS 0.988%, limit 1.6% at the workload's power (2% at 1.25 times)
    scan_shift.txt: SCAN SHIFT PASS
    mbist.txt: MBIST CHECK PASS
    reset_netlist_core_first.txt: XCHECK PASS core_first
    reset_netlist_lite_first.txt: XCHECK PASS lite_first
    reset_rtl_core_first.txt: XCHECK PASS core_first
    reset_rtl_lite_first.txt: XCHECK PASS lite_first

7 Checks on Bad Inputs
======================

``make views-check-fail`` reads the functional file without its two
``set_timing_derate`` lines, and the comparison failed as it must, on all 26
rows of the mode::

    sdc_slack: fails as it must: FAIL func hold asynchronous all: slack 0.291918 ns, +20.247 ps from 0.271671 ns

The comparison also failed on a slack table without its end line, on one
without the ``lite_clk`` rows and on a missing table. The views target stopped
with its message on a missing MBIST log, a missing ``report.json``, a missing
reset log, a scan log cut before its verdict, a scan log older than the DEF,
and a ``report.json`` of another DEF.

8 Not Run
=========

``make views`` was not run in a plain checkout after ``make signoff``, only on
the copies of run 12 described above. The typical corner, hold at the slow
corner and setup at the fast one were not compared, nor recovery and removal
apart from the asynchronous group, nor pulse width, slew and capacitance. The
one-corner readings of section 4 were run by hand and are not part of the
target. The written functional file was read once by OpenSTA at the fast
corner alone, with the hand-off netlist and SPEF, without a warning. No other
timer has read the written files.

9 Run 21
========

``make views`` was run after ``make signoff`` on run 21 in the project's own
build folder, with the one-pin supply abstract (475 pins, ``VDD`` and ``VSS``
with six ports each). Every report was taken with its verdict line, and the
written constraints gave the block's own slack again::

    sdc_slack: PASS func, mbist, shift: every group within 1 ps, with the same timed ends
    ir_drop.txt: VDD 1.021% and VSS 0.989% at 130.3 mW, 1.276% and 1.236% at 1.25 times

The one-corner comparison of section 4 was not repeated on run 21.
