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

The sessions run in sign-off's own timer (OpenROAD), not in the layout tool,
except those that write the timing models (section 6).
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
``lib/leros_ime_func_CORNER.sdc``, and the driving cells of the full
functional file at its inputs, the clocks included, as sign-off has them.
The derates are left out, because the block's variation belongs inside the
model. A clock defined on an inner pin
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

``make views-check-fail`` also reads the slow model as the layout tool
writes it, before its clock-to-output arcs are derated, into the wrapper.
The comparison failed as it must::

    views_model: fails as it must: 9 rows, first func slow_1p08V_125C axil_aw* axil_w* axil_b* axil_ara* axil_arv* axil_arr* axil_r* hold: timed by sign-off only
    views_model: FAIL func slow_1p08V_125C res_* setup: 1.152598 ns, +248.39 ps from sign-off's 0.904209 ns

The derated models fail as well (section 6), so this shows that the check
sees the missing derate, not that a good model passes.

6 Timing Models
===============

The timing models are written by the layout tool, one corner a session,
under ``lib/leros_ime_func_CORNER.sdc``, and ``flow/views_derate.py`` then
applies the derates of that file to the clock-to-output arcs. The writer
gives each output port an early and a late arc from its clock. The lower
one is scaled by 0.95 and the higher by 1.05, so that hold at the chip
takes the early path and setup the late one, as sign-off does. The setup
and hold checks of the input ports already carry the derates, and a model
written without the ``set_timing_derate`` lines differs from one written
with them in those tables. The layout tool's session reads the SPEF with
the file's own divider and left the same 27 drivers unannotated as sign-off's
timer.

Three faults had kept the models away from sign-off.

- Sign-off's timer (OpenROAD) leaves the derates out of every arc, and its
  model written without them was identical to one written with them.
- The layout tool's writer leaves them off the clock-to-output arcs. Its raw
  slow model was 248 ps optimistic in results setup and 204 ps in
  ``res_data[55]`` output hold. The scaling closes both.
- The wrapper of section 3 had no driving cells, while sign-off drives every
  input through ``sg13g2_buf_4``, ``clk`` included. With the drivers in
  place, OpenROAD's models still missed by 56 to 153 ps at the typical and
  fast corners. Both writers ignore ``set_driving_cell``, so the models stay
  without the driver, and the chip adds its own.

The functional figures of the model check are given in the table below.
Sign-off's slack and the model's are in ns. The two other columns give the
model's difference from sign-off in ps, for OpenROAD's model in the wrapper
without drivers (before) and for the derated model of the layout tool with
drivers (after). A negative difference is pessimistic.

=================  ==============  ======  =========  =========  ===========  ==========
Corner             Group           Check   Sign-off   Model      Before (ps)  After (ps)
=================  ==============  ======  =========  =========  ===========  ==========
slow_1p08V_125C    streams         setup   0.342      0.356      +173.4       +13.5
slow_1p08V_125C    streams         hold    0.700      0.694      +207.4       -5.4
slow_1p08V_125C    final vectors   setup   0.679      0.682      +183.6       +3.0
slow_1p08V_125C    final vectors   hold    0.498      0.488      +233.8       -10.2
slow_1p08V_125C    results         setup   0.904      0.896      +321.6       -8.2
slow_1p08V_125C    results         hold    0.738      0.737      +223.7       -1.2
slow_1p08V_125C    AXI4-Lite       setup   2.634      no arc     no arc
slow_1p08V_125C    AXI4-Lite       hold    0.450      no arc     no arc
slow_1p08V_125C    scan and test   setup   0.758      0.749      +404.4       -8.6
slow_1p08V_125C    scan and test   hold    0.576      0.571      +263.0       -4.9
slow_1p08V_125C    TAP             setup   13.503     13.041     -361.1       -462.8
slow_1p08V_125C    TAP             hold    25.986     0.843      -25151.5     -25143.2
typ_1p20V_25C      streams         setup   1.810      1.818      +114.2       +8.1
typ_1p20V_25C      streams         hold    0.354      0.350      +161.6       -3.8
typ_1p20V_25C      final vectors   setup   2.036      2.035      +116.3       -1.8
typ_1p20V_25C      final vectors   hold    0.295      0.287      +138.5       -7.7
typ_1p20V_25C      results         setup   2.268      2.261      +185.4       -6.8
typ_1p20V_25C      results         hold    0.422      0.419      +134.1       -3.2
typ_1p20V_25C      AXI4-Lite       setup   4.407      no arc     no arc
typ_1p20V_25C      AXI4-Lite       hold    0.259      no arc     no arc
typ_1p20V_25C      scan and test   setup   1.865      1.858      +190.0       -6.3
typ_1p20V_25C      scan and test   hold    0.322      0.316      +157.8       -5.4
typ_1p20V_25C      TAP             setup   14.008     13.695     -248.8       -313.1
typ_1p20V_25C      TAP             hold    25.553     0.472      -25072.7     -25080.8
fast_1p32V_m40C    streams         setup   2.643      2.650      +83.1        +7.2
fast_1p32V_m40C    streams         hold    0.136      0.131      +100.8       -4.8
fast_1p32V_m40C    final vectors   setup   2.830      2.829      +79.2        -1.0
fast_1p32V_m40C    final vectors   hold    0.176      0.169      +82.0        -7.2
fast_1p32V_m40C    results         setup   3.040      3.034      +107.6       -6.9
fast_1p32V_m40C    results         hold    0.251      0.246      +79.9        -4.6
fast_1p32V_m40C    AXI4-Lite       setup   5.382      no arc     no arc
fast_1p32V_m40C    AXI4-Lite       hold    0.137      no arc     no arc
fast_1p32V_m40C    scan and test   setup   2.472      2.465      +95.2        -6.2
fast_1p32V_m40C    scan and test   hold    0.181      0.175      +94.5        -6.2
fast_1p32V_m40C    TAP             setup   14.309     14.033     -232.2       -275.9
fast_1p32V_m40C    TAP             hold    25.317     0.279      -25025.1     -25038.1
=================  ==============  ======  =========  =========  ===========  ==========

The check still fails on 27 of its 36 rows (the model part of
``make views-check`` on run 24, 17 s with three sessions side by side)::

    views_model: FAIL func slow_1p08V_125C cur_* ref_* setup: 0.355645 ns, +13.50 ps from sign-off's 0.342149 ns
    views_model: FAIL func slow_1p08V_125C fv_* hold: 0.488242 ns, -10.24 ps from sign-off's 0.498480 ns

The group figures hide part of the error. A one-off session in sign-off's
timer on the same layout took the worst path from or to each port at the
slow corner (``find_timing_paths -from`` or ``-to`` the port) and compared
it with the model's figure for that port. The spread is given in the table
below, in ps, with the port of each end of it.

==============  ======  ==================================  ==================================
Group           Check   Most pessimistic                    Most optimistic
==============  ======  ==================================  ==================================
streams         setup   -7.2 (``ref_tready``)               +15.0 (``ref_tuser``)
streams         hold    -10.6 (``ref_tuser``)               +12.8 (``cur_tready``)
final vectors   setup   -8.8 (``fv_ready``)                 +13.9 (``fv_data[26]``)
final vectors   hold    -18.8 (``fv_data[60]``)             +11.9 (``fv_ready``)
results         setup   -10.3 (``res_data[110]``)           +12.5 (``res_ready``)
results         hold    -1.2 (``res_ready``)                +14.1 (``res_data[14]``)
scan and test   setup   -10.9 (``scan_out[4]``)             +14.8 (``scan_in[2]``)
scan and test   hold    -5.8 (``scan_in[2]``)               +14.6 (``scan_out[2]``)
TAP             setup   -7.0 (``tdi``)                      +5.7 (``tms``)
TAP             hold    -52.9 (``tms``)                     +20.8 (``tdi``)
==============  ======  ==================================  ==================================

Three causes remain.

- Each port is off by up to 19 ps either way. The wrapper's input drivers
  see the model's pin capacitance, where sign-off's drive the net with its
  resistance under the derate (the driver of ``clk`` at the slow corner
  takes 91.6 ps in the wrapper and 103.4 ps at sign-off). The
  clock-to-output table of ``res_valid`` has three load points (4.5 fF,
  180 fF and 300 fF) around the 20 fF port load, and the layout tool's
  delays differ from sign-off's by a few ps on some cells (section 2). Which
  of these dominates was not measured.
- Neither writer gives the forwarded clock ``axil_aclk`` an arc from
  ``clk``. The layout tool relates the AXI4-Lite checks to ``clk``, which
  checks a transfer at the next ``clk`` edge, 7.5 ns after launch, where the
  block captures 15 ns after it. The wrapper therefore leaves ``lite_clk``
  and ``axil_aclk`` out, and the AXI4-Lite group is timed by sign-off only.
- The TAP rows of the group table compare different paths. Sign-off's
  table keeps one path for each end, and no ``tdi`` or ``tms`` hold path is
  the worst at its end, so the group's hold figure is the ``tdo`` output
  hold (25.986 ns, model 25.990 ns). The model's worst TAP hold is the
  ``tdi`` check (0.843 ns, sign-off's timer 0.822 ns). The writer also
  turns the recovery and removal checks of ``trst_n`` into setup and hold
  arcs, so the model's TAP setup figure is the ``trst_n`` recovery
  (13.041 ns against 13.037 ns). The ``tms`` hold check is 52.9 ps
  pessimistic, which was not traced.

The 5 ps limit is therefore not met by any model. The chip must take the
block's port timing from the written constraints of section 4 until these
are closed.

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
chip, and only in the functional mode. They were written again on run 24's
data with the constraint files of section 4 held at their date
(``make -o``), not in a full ``make views``. ``make views``
was not run in a plain checkout after ``make signoff``, only on the copies
above. Recovery and removal, pulse width, slew and capacitance were not
compared. No timer other than sign-off's has read the written files.

9 Timing Models From Sign-off's Port Paths
==========================================

The models of section 6 missed sign-off by up to 13.5 ps and gave the
AXI4-Lite ports no usable arc. They are now written from sign-off's own
timer (``flow/views_corner.tcl`` and ``flow/views_liberty.py``), one corner
a session, and ``flow/views_derate.py`` is gone. The session reads the
corner's full functional constraints, derates and driving cells included,
and reports the worst path of each clock for every port, check and
transition. Each arc is that path measured from the model pin, in scalar
tables, so that the model holds at the written driving cell and load only.

Four causes were found and closed on the way.

- The wrapper left the derates out, so its drivers were 5% faster than
  sign-off's. The wrapper now applies the written derates and sets 1.0 on
  the model's instance.
- The timer takes the driving cell's delay into the pin's load less its
  delay into no load. Into the lumped net capacitance of ``clk`` that gave
  0.0962 ns late, where sign-off gave 0.1034 ns into the RC net, so every
  clock-to-output arc was 7.3 ps optimistic. Each input pin's rise and fall
  capacitance is now the load that gives sign-off's driver delay.
- Two clock-to-output arcs between the same pins without a condition were
  read as one, and the late arc served hold. The late arc now carries an
  always-true ``sdf_cond``.
- The timer takes one arc for the source latency of a generated clock, so
  the forwarded clock ``axil_aclk`` gets one arc from ``clk``, its late
  latency (3.637 ns at the slow corner). The AXI4-Lite arcs relate to that
  pin, and the wrapper defines ``lite_clk`` on it, divided by 2 from ``clk``.
  Both sides of every AXI4-Lite check then share the model's latency, which
  the reconvergence credit removes, so the arcs are written against the
  clock edge plus the launch latency.

The TAP group compared different paths because sign-off's table keeps the
worst path of each end, and no ``tdi`` or ``tms`` path is the worst at its
end. The model check now compares each group by direction, and takes the
reference from a per-port table that the model's session writes. Where
sign-off's table has the group, the per-port figure must equal it within
0.01 ps, and it did in all 66 such rows. The three TAP and three AXI4-Lite
input hold rows come from the per-port table only. Every port is also
compared on its own (832 figures a corner).

The check was run on copies of release 1.2's final layout and sign-off
output (run 26, 7.5 ns), with release 1.2's constraint files and the written
constraints held at their date (``make -o``). The three model sessions and
their checks took 4 min 14 s with two jobs. The group figures are given in
the table below, in ns, with the difference from sign-off in ps for the
model of section 6 (before, run 24) and the new one (after, run 26). The TAP
hold row is the ``tdi`` input hold against the per-port table.

=================  ==============  ======  =========  =========  ===========  ==========
Corner             Group           Check   Sign-off   Model      Before (ps)  After (ps)
=================  ==============  ======  =========  =========  ===========  ==========
slow_1p08V_125C    streams         setup   0.342      0.342      +13.5        0.0
slow_1p08V_125C    streams         hold    0.699      0.699      -5.4         0.0
slow_1p08V_125C    final vectors   setup   0.678      0.678      +3.0         0.0
slow_1p08V_125C    final vectors   hold    0.499      0.499      -10.2        0.0
slow_1p08V_125C    results         setup   0.904      0.904      -8.2         0.0
slow_1p08V_125C    results         hold    0.738      0.738      -1.2         0.0
slow_1p08V_125C    AXI4-Lite       setup   2.634      2.634      no arc       0.0
slow_1p08V_125C    AXI4-Lite       hold    0.450      0.450      no arc       0.0
slow_1p08V_125C    scan and test   setup   0.758      0.758      -8.6         0.0
slow_1p08V_125C    scan and test   hold    0.576      0.576      -4.9         0.0
slow_1p08V_125C    TAP             setup   13.503     13.503     -462.8       0.0
slow_1p08V_125C    TAP             hold    0.822      0.822      other path   0.0
typ_1p20V_25C      streams         setup   1.810      1.810      +8.1         0.0
typ_1p20V_25C      streams         hold    0.354      0.354      -3.8         0.0
typ_1p20V_25C      final vectors   setup   2.036      2.036      -1.8         0.0
typ_1p20V_25C      final vectors   hold    0.295      0.295      -7.7         0.0
typ_1p20V_25C      results         setup   2.268      2.268      -6.8         0.0
typ_1p20V_25C      results         hold    0.422      0.422      -3.2         0.0
typ_1p20V_25C      AXI4-Lite       setup   4.407      4.407      no arc       0.0
typ_1p20V_25C      AXI4-Lite       hold    0.259      0.259      no arc       0.0
typ_1p20V_25C      scan and test   setup   1.865      1.865      -6.3         0.0
typ_1p20V_25C      scan and test   hold    0.322      0.322      -5.4         0.0
typ_1p20V_25C      TAP             setup   14.008     14.008     -313.1       0.0
typ_1p20V_25C      TAP             hold    0.457      0.457      other path   0.0
fast_1p32V_m40C    streams         setup   2.643      2.643      +7.2         0.0
fast_1p32V_m40C    streams         hold    0.136      0.136      -4.8         0.0
fast_1p32V_m40C    final vectors   setup   2.830      2.830      -1.0         0.0
fast_1p32V_m40C    final vectors   hold    0.176      0.176      -7.2         0.0
fast_1p32V_m40C    results         setup   3.040      3.040      -6.9         0.0
fast_1p32V_m40C    results         hold    0.251      0.251      -4.6         0.0
fast_1p32V_m40C    AXI4-Lite       setup   5.382      5.382      no arc       0.0
fast_1p32V_m40C    AXI4-Lite       hold    0.137      0.137      no arc       0.0
fast_1p32V_m40C    scan and test   setup   2.472      2.472      -6.2         0.0
fast_1p32V_m40C    scan and test   hold    0.181      0.181      -6.2         0.0
fast_1p32V_m40C    TAP             setup   14.309     14.309     -275.9       0.0
fast_1p32V_m40C    TAP             hold    0.268      0.268      other path   0.0
=================  ==============  ======  =========  =========  ===========  ==========

All differences were below 0.002 ps, the rounding of the reports::

    func   slow_1p08V_125C  every port: 832 figures, -0.00 ps at cur_tdata[44] setup to +0.00 ps at axil_rdata[9] setup
    views_model: PASS 72 port group figures within 5 ps of sign-off

``make views-check-fail`` now reads the slow model without its
``sdf_cond`` lines, and the comparison failed as it must::

    views_model: fails as it must: 172 rows, first func slow_1p08V_125C axil_aw* axil_w* axil_b* axil_ara* axil_arv* axil_arr* axil_r* hold out: 0.721671 ns, +271.80 ps from sign-off's 0.449868 ns

The models still give no arc to the resets ``rst_n`` and ``axil_aresetn``,
whose paths have no launch clock and are bounded by the written
``set_max_delay`` lines, nor to the 52 ports without a timed path in the
functional mode (``scan_en``, ``test_mode`` and constant outputs among
them). Only one path per clock is kept for each port, so a port captured
on both edges of one clock keeps the worse edge only (``trst_n`` recovery
keeps the falling edge of ``tdo_q``). Recovery and removal were not compared.

Not run: the models on the release 2.0 layout, which does not exist yet, a
full ``make views`` in a plain checkout, and any reader other than sign-off's
timer. The mbist and shift modes have no model.
