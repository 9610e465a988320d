.. ============================================================================
.. handoff_views.rst
.. Hand-off views, one corner a session
.. ============================================================================

=================================
Hand-off Views, One Corner a Time
=================================

1 Design
========

``make views`` writes every timing view in a session that holds one corner
only, as a chip team reads them. For each mode and corner the session reads
sign-off's export of the final layout with that corner's libraries and SPEF,
sources the mode's own constraints as sign-off does, and writes them back out
as ``constraints/leros_ime_MODE_CORNER.sdc``. Each port delay that the sources
give against the mean clock arrival (``-reference_pin``) is written as a
number against the clock edge: the budget plus the reference pin's late
arrival for ``-max`` and its early arrival for ``-min``, subtracted for
outputs. The arrival belongs to the corner (2.1 ns at slow, 0.9 ns at fast
for ``clk``), so each corner needs its own file. The timing model of a corner
is written under that corner's functional file without its driving cells
(``lib/leros_ime_func_CORNER.sdc``).

The sessions run in sign-off's own timer (OpenROAD), not in the layout tool.
On the same layout, libraries, SPEF and constraints the layout tool timed one
cell of the final-vector hold path 6 ps faster than sign-off, and the views
that it wrote missed the 5 ps limit on that path (section 4). The abstract
and the netlist are still written by the layout tool from its database.

Each exception of the written files carries the comment that stands above it
in ``clocks.tcl``, ``ports.tcl`` or the mode's file. The session catches each
exception on its way in and stops when one has no comment, or when a written
exception matches no source call.

2 Inputs That Had to Change
===========================

Four inputs kept the port paths away from sign-off's figures even with one
corner loaded.

- Sign-off reads the platform's copy of the cell Liberty (revision 0.1.3),
  and the flow reads the PDK's (0.1.4). The input buffers differ by up to
  70 ps at the slow corner (``cur_tlast``, 0.273 ns against sign-off's
  0.342 ns). The views now read the platform's files.
- The layout tool's own extraction of the database put the ``fv_*`` setup
  paths 83 ps below sign-off's. The hand-off SPEF files are now copies of
  sign-off's extraction, and the views target stops when they are older than
  the final DEF.
- The SPEF files separate hierarchy with ``|``, and the flow's final DEF
  escapes the slash in some flat names (``u_clock_reset\/u_lite_buf``) but
  not in others. Sign-off's timer matched neither form until the sessions
  read sign-off's export of the layout (``layout/final.def``, plain slashes)
  and set the SPEF's divider while reading it. Before that the sessions
  warned of unmatched SPEF names beyond the timer's message limit.
- The layout tool's timer was replaced by sign-off's for the reason below.

The last cell of the final-vector hold path is ``_073948_`` (sg13g2_inv_1).
The two timers give it different delays on the same SPEF at the slow corner,
while the cells before it agree within 1.2 ps. The two reports read::

    layout tool      0.0557    2.3712 v _073948_/Y (sg13g2_inv_1)
    sign-off timer   0.0619    2.3773 v _073948_/Y (sg13g2_inv_1)

No choice of delay calculator in the layout tool closed the gap. Reading
sign-off's export of the layout in the layout tool did not change it either
(-6.95 ps on the new func file of the slow corner), so the names of section 2
are not its cause.

3 Check
=======

``make views-check`` reads each written file again in a one-corner session on
the same layout and SPEF and lists the worst path of every end and check, as
sign-off's timing table does. For each budget group of ``ports.tcl`` it takes
the worst setup and hold slack over the group's input and output paths, and
compares it with the same figure from sign-off's table of that mode and
corner. The check fails above 5 ps, on a group timed by one side only, and on
a table that is missing or unfinished. It also fails when the worst output
row of sign-off's table differs from the ``output_setup`` or ``output_hold``
item of ``report.json``.

The same target checks the timing models. Each model is read as the one cell
of a wrapper that is written at run time into the views' check folder, with a
pin-only LEF for the linker. The wrapper takes the clocks, their uncertainty,
the port delays and the loads of the corner's
``lib/leros_ime_func_CORNER.sdc``. The derates are left out, because the
block's variation belongs inside the model. A clock defined on an inner pin
moves to the model pin that it reaches (``lite_clk`` to the model's
``axil_aclk``). Where the model has no arc into that pin, the clock and
every line that names it are left out, and its ports show as timed by
sign-off only. The worst setup and hold of each port group are compared with
sign-off's functional table of the corner, with the same 5 ps limit
(``reports/model_slack.txt``).

4 Results on Run 24
===================

The check was run on copies of run 24's final layout and sign-off output
(release 1.1), with the layout held at its date (``make -o``). The 21 timing
sessions of ``make -j4 views`` (nine constraint files, nine read-backs and
three models), with the bad-input check beside them, took 5 min 18 s, one
thread each.

The functional figures are given in the table below. Sign-off's slack is in
ns, and the two other columns give the written view's difference from it in
ps, for the per-corner files written and read by the layout tool (before) and
by sign-off's timer (after).

=================  ==============  ======  =========  ===========  ==========
Corner             Group           Check   Sign-off   Before (ps)  After (ps)
=================  ==============  ======  =========  ===========  ==========
slow_1p08V_125C    streams         setup   0.342      +0.5         0.0
slow_1p08V_125C    streams         hold    0.700      +0.0         0.0
slow_1p08V_125C    final vectors   setup   0.679      -0.4         0.0
slow_1p08V_125C    final vectors   hold    0.498      -6.6         0.0
slow_1p08V_125C    results         setup   0.904      +0.0         0.0
slow_1p08V_125C    results         hold    0.738      +0.7         0.0
slow_1p08V_125C    AXI4-Lite       setup   2.634      -0.1         0.0
slow_1p08V_125C    AXI4-Lite       hold    0.450      +0.3         0.0
slow_1p08V_125C    scan and test   setup   0.758      -0.2         0.0
slow_1p08V_125C    scan and test   hold    0.576      +0.8         0.0
slow_1p08V_125C    TAP             setup   13.503     +0.1         0.0
slow_1p08V_125C    TAP             hold    25.986     -0.2         0.0
typ_1p20V_25C      streams         setup   1.810      -1.0         0.0
typ_1p20V_25C      streams         hold    0.354      +0.1         0.0
typ_1p20V_25C      final vectors   setup   2.036      -0.6         0.0
typ_1p20V_25C      final vectors   hold    0.295      -3.0         0.0
typ_1p20V_25C      results         setup   2.268      +0.4         0.0
typ_1p20V_25C      results         hold    0.422      +0.4         0.0
typ_1p20V_25C      AXI4-Lite       setup   4.407      -0.1         0.0
typ_1p20V_25C      AXI4-Lite       hold    0.259      +0.1         0.0
typ_1p20V_25C      scan and test   setup   1.865      +1.0         0.0
typ_1p20V_25C      scan and test   hold    0.322      +0.6         0.0
typ_1p20V_25C      TAP             setup   14.008     -0.1         0.0
typ_1p20V_25C      TAP             hold    25.553     -0.2         0.0
fast_1p32V_m40C    streams         setup   2.643      -0.6         0.0
fast_1p32V_m40C    streams         hold    0.136      +0.2         0.0
fast_1p32V_m40C    final vectors   setup   2.830      -0.4         0.0
fast_1p32V_m40C    final vectors   hold    0.176      -1.7         0.0
fast_1p32V_m40C    results         setup   3.040      -0.1         0.0
fast_1p32V_m40C    results         hold    0.251      +0.1         0.0
fast_1p32V_m40C    AXI4-Lite       setup   5.382      +0.6         0.0
fast_1p32V_m40C    AXI4-Lite       hold    0.137      +0.7         0.0
fast_1p32V_m40C    scan and test   setup   2.472      +0.6         0.0
fast_1p32V_m40C    scan and test   hold    0.181      +0.2         0.0
fast_1p32V_m40C    TAP             setup   14.309     +0.3         0.0
fast_1p32V_m40C    TAP             hold    25.317     +0.1         0.0
=================  ==============  ======  =========  ===========  ==========

Before the change the check failed at the slow corner in every mode, on the
path from ``fv_data[31]`` into ``u_correction/left_br[11]``::

    views_slack: FAIL func slow_1p08V_125C fv_* hold: 0.491915 ns, -6.56 ps from sign-off's 0.498480 ns
    views_slack: FAIL mbist slow_1p08V_125C fv_* hold: 0.521123 ns, -6.39 ps from sign-off's 0.527514 ns
    views_slack: FAIL shift slow_1p08V_125C fv_* res_* hold: 0.490099 ns, -6.57 ps from sign-off's 0.496666 ns

After it, all 102 figures of the three modes equal sign-off's to within
0.002 ps, which is the rounding of the tables::

    views_slack: PASS 102 port group figures within 5 ps of sign-off

With the model check added, ``make -k -j3 views-check`` wrote the three
models again, gave the same 102 figures and took 6 min 59 s.

5 Checks on Bad Inputs
======================

``make views-check-fail`` reads the functional file of the slow corner
without its ``set_timing_derate`` lines, and the comparison failed as it must,
on all 12 rows of the mode and corner::

    views_slack: fails as it must: 12 rows, first func slow_1p08V_125C axil_aw* axil_w* axil_b* axil_ara* axil_arv* axil_arr* axil_r* hold: 0.585670 ns, +135.81 ps from sign-off's 0.449865 ns

The files written by the layout tool also failed the comparison (section 4).

``make views-check-fail`` also writes the slow model under the functional
file with its driving cells left in and compares it in the wrapper. The
comparison failed as it must::

    views_model: fails as it must: 12 rows, first func slow_1p08V_125C axil_aw* axil_w* axil_b* axil_ara* axil_arv* axil_arr* axil_r* hold: timed by sign-off only

The correct models fail as well (section 6), so this shows only that a bad
model does not pass. The driving cells moved the streams setup figure from
+173.4 ps to +271.2 ps and the streams hold figure from +207.4 ps to
+138.4 ps, so the wrapper does see the input driver.

6 Timing Models
===============

The timing models are written by sign-off's timer as well. The arc counts of
the slow model are given in the table below, against the layout tool's model
of release 1.1.

============================================  ===========  ================
Arcs                                          Layout tool  Sign-off's timer
============================================  ===========  ================
Setup and hold, ports other than AXI4-Lite    435          435
Clock to output, ports other than AXI4-Lite   258          128
AXI4-Lite data and handshake ports            144          0
Minimum period and pulse width of the clocks  4            0
============================================  ===========  ================

The model check of section 3 fails at every corner and in every port group.
Its figures are given in the table below, in ns, with the model's difference
from sign-off in ps.

=================  ==============  ======  =========  =========  ===========
Corner             Group           Check   Sign-off   Model      Difference
=================  ==============  ======  =========  =========  ===========
slow_1p08V_125C    streams         setup   0.342      0.516      +173.4
slow_1p08V_125C    streams         hold    0.700      0.907      +207.4
slow_1p08V_125C    final vectors   setup   0.679      0.862      +183.6
slow_1p08V_125C    final vectors   hold    0.498      0.732      +233.8
slow_1p08V_125C    results         setup   0.904      1.226      +321.6
slow_1p08V_125C    results         hold    0.738      0.962      +223.7
slow_1p08V_125C    AXI4-Lite       setup   2.634      no arc
slow_1p08V_125C    AXI4-Lite       hold    0.450      no arc
slow_1p08V_125C    scan and test   setup   0.758      1.162      +404.4
slow_1p08V_125C    scan and test   hold    0.576      0.839      +263.0
slow_1p08V_125C    TAP             setup   13.503     13.142     -361.1
slow_1p08V_125C    TAP             hold    25.986     0.834      -25151.5
typ_1p20V_25C      streams         setup   1.810      1.924      +114.2
typ_1p20V_25C      streams         hold    0.354      0.516      +161.6
typ_1p20V_25C      final vectors   setup   2.036      2.153      +116.3
typ_1p20V_25C      final vectors   hold    0.295      0.433      +138.5
typ_1p20V_25C      results         setup   2.268      2.453      +185.4
typ_1p20V_25C      results         hold    0.422      0.556      +134.1
typ_1p20V_25C      AXI4-Lite       setup   4.407      no arc
typ_1p20V_25C      AXI4-Lite       hold    0.259      no arc
typ_1p20V_25C      scan and test   setup   1.865      2.055      +190.0
typ_1p20V_25C      scan and test   hold    0.322      0.480      +157.8
typ_1p20V_25C      TAP             setup   14.008     13.760     -248.8
typ_1p20V_25C      TAP             hold    25.553     0.480      -25072.7
fast_1p32V_m40C    streams         setup   2.643      2.726      +83.1
fast_1p32V_m40C    streams         hold    0.136      0.236      +100.8
fast_1p32V_m40C    final vectors   setup   2.830      2.909      +79.2
fast_1p32V_m40C    final vectors   hold    0.176      0.258      +82.0
fast_1p32V_m40C    results         setup   3.040      3.148      +107.6
fast_1p32V_m40C    results         hold    0.251      0.331      +79.9
fast_1p32V_m40C    AXI4-Lite       setup   5.382      no arc
fast_1p32V_m40C    AXI4-Lite       hold    0.137      no arc
fast_1p32V_m40C    scan and test   setup   2.472      2.567      +95.2
fast_1p32V_m40C    scan and test   hold    0.181      0.275      +94.5
fast_1p32V_m40C    TAP             setup   14.309     14.077     -232.2
fast_1p32V_m40C    TAP             hold    25.317     0.292      -25025.1
=================  ==============  ======  =========  =========  ===========

Two faults of the model writer account for most of it.

- The writer leaves the OCV derates out. The fast model written without the
  two ``set_timing_derate`` lines is identical to the one written with them,
  byte for byte. The models are therefore optimistic by 80 to 110 ps at the
  fast corner and by 170 to 400 ps at the slow one, which scales with the
  clock latency and path delay that the 5% is taken of. With the derates
  applied to the wrapper as well, the output setup figures at the fast corner
  came within 6.5 ps (results) and 2.6 ps (scan and test), while the input
  checks kept their difference, because a derate does not scale a setup or
  hold constraint.
- The writer relates an arc only to a clock that is defined on a port.
  ``lite_clk`` is defined on the divider's buffer
  (``u_clock_reset/u_lite_buf/X``), so no AXI4-Lite port and not
  ``scan_out[9]`` get an arc. For the forwarded clock ``axil_aclk``, which is
  defined on its port, the writer relates the port to itself, and the timer's
  Liberty reader drops that arc again::

      [WARNING STA-1212] leros_ime_slow_1p08V_125C.lib line 138, timing group from output port.

  The wrapper then has no path from ``clk`` to ``axil_aclk``, and with the
  lite clocks moved there the timer searched without end. The check now
  leaves those clocks out, so the AXI4-Lite group fails as timed by sign-off
  only.

The reader's refusal of timing groups from an output port also rules out
arcs related to ``axil_aclk``, which is where the divided clock crosses the
boundary. Arcs related to ``clk`` check a transfer from ``axil_aclk`` at the
next ``clk`` edge, 7.5 ns after launch, where the block captures 15 ns after
it. Such arcs give sign-off's figures only with their setup values moved by
one core period or with a multicycle path at the chip, and neither was
written. The TAP group differs by 232 to 361 ps in setup and by about 25 ns
in hold, which was not diagnosed.

No approach that gives the AXI4-Lite ports their arcs was completed, so the
models do not meet the 5 ps limit in any group. The chip must take the
block's port timing from the written constraints of section 4 until a model
writer that keeps the derates and the divided clock is found. The layout
tool's writer related the AXI4-Lite arcs to ``clk``, and its models were not
put through the wrapper check.

7 Reports
=========

The views target copies the reports of the sign-off run and the own checks
as before. It stops with the target to run when one is missing, older than
the final DEF, or without its verdict line. On run 24 every report was taken
with its verdict line, and the IR report gave::

    ir_drop.txt: ir: PASS VDD 1.022%, VSS 0.990%, limit 1.6% at the workload's power (2% at 1.25 times)

8 Not Run
=========

The timing models were timed only in the one-instance wrapper, not in a
chip, and only in the functional mode. ``make views``
was not run in a plain checkout after ``make signoff``, only on the copies
above. Recovery and removal, pulse width, slew and capacitance were not
compared. No timer other than sign-off's has read the written files.
