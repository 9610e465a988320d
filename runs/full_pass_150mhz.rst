.. ============================================================================
.. full_pass_150mhz.rst
.. First full passes of release 2.0 to sign-off
.. ============================================================================

====================================
Full Passes of Release 2.0
====================================

1 Runs
======

Runs 34 to 38 are the first layouts of the frozen release 2.0 RTL (commit
304102f) through every stage to GDS, with the capture registers held by the
macros, the macro clock schedule, reset buffering at placement, the trunk
rule built into the tree and routing, the two-cut via stage and the grid
sized for 150 MHz. Each was judged by the whole sign-off run and the
project's own checks, except runs 37 and 38, which stopped earlier. Runs
40 to 44 settle the SRAM read setup and the port skew of run 35 and the
trunk rounds' detours (sections 7 to 12); run 44 is the layout of release
2.0 (record Release 2.0). The flow ran at four threads and sign-off at six
jobs.

2 Run 34
========

Sign-off passed every check except the record, whose figures were still
those of release 1.0 (period, longest ``set_max_delay``, power, setup slack
and wire length moved past their 2%). Its setup slack was +0.060 ns at the
slow corner in func and mbist, on the read of ``u_cur_3`` into
``u_collar_cur_3/read_q[19]``, and its hold slack +0.110 ns at the fast
corner. The port groups kept the slack given in the table below (func, slow
corner), all of them above the figures that the plan review expected for
6.667 ns with the budgets kept in ns (finding T2).

==============  ===============  ==================  =================================================
Group           Input (ns)       Output (ns)         Worst path
==============  ===============  ==================  =================================================
Streams         +0.841           +0.883              ``cur_tdata[51]`` to its pin register
Final vectors   +0.649           +2.002              ``fv_valid`` to ``u_nv_row/row_end_ready_q``
Results         +1.319           +1.379              ``res_ready`` to ``u_correction/load_ready``
AXI4-Lite       +1.019           +3.865              ``axil_araddr[5]`` to ``u_axil_regs/rdata_q[5]``
Scan and test   +1.039           +0.815              ``u_collar_cur_2/port_1_q`` to ``scan_out[0]``
TAP             +12.067          +13.068             ``trst_n`` to ``u_tap/tdo_q``
==============  ===============  ==================  =================================================

Three own checks failed:

::

    supply_em: FAIL VDD Metal1 at 60.2% of its limit on the file's rows, over 60%
    supply_em: FAIL VDD Metal1 rail at (731.88 to 757.53, 601.02) at 72.3% of its limit on the bound, over 60%
    dead_cells: FAIL 18 cells reach no register, macro or output port
    clock_ndr: width 9, table spacing 2, pin reach 11 (1.850 um), single-cut layer changes 121 of 3,220

The Metal1 rail of the bound lies beside ``clkbuf_2_0_0__000919_``, a
clock buffer of drive 16 (60 uW) at the mouth of a macro channel, between
the stacks of a TopMetal1 strap and the strap of the column gap. The stacks
stand only where the TopMetal1 straps cross the rails, 72.7 um apart at 36
straps. The own solve of the drawn network read the same rails at 32.7%,
because the sign-off IR run's current file does not balance on Metal1 (record
Supply EM on the Rails and the Stacks), but both bases must pass. Run 35 has
48 straps, 54.5 um apart.

The 18 cells without a load were clock leaf buffers whose only loads were
macro clock pins, which the schedule had moved to a branch of their own. The
schedule step now removes a tree buffer that it leaves without a load, and
any buffer above it that is left so in turn.

3 Run 35
========

With 48 straps and the unloaded leaf buffers removed, sign-off failed two
checks:

::

    fail setup/func/slow_1p08V_125C: -0.057852 ns, u_cur_1/u_macro/B_DOUT[20] to u_collar_cur_1/read_q[20]; 26 of 19476 endpoints miss, by 0.5648 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.55357 ns (at most 0.5), u_collar_cur_2/expect_2_q at 2.507, mean 1.953

The clock tree's buffer levels come in steps of 0.05 to 0.15 ns, so at a
scheduled lead of 0.30 ns the macro clock step gave ``u_cur_1`` only
0.255 ns, and its read missed by 58 ps. Run 36 schedules 0.40 ns under the
same cap of 0.50 ns. The port skew comes from the scan chain whose stitching
by place ended on ``u_collar_cur_2/expect_2_q``, one of the collar registers
of the queue macros that the tree reaches at about 2.5 ns against a mean of
1.95 ns. In run 34 no such register ended a chain.

The supply EM check now passed its bound on every rail, but on the IR run's
own rows it read Metal1 at 66.1% (VDD) and 61.8% (VSS), at (1,431.77,
154.98) um beside a stack, against 60.2% in run 34. The cells within 90 by
10 um of that place draw 117 uW, about 0.12 mA at 1.25 times peak over three
rails, while the row carries 0.29 mA. The own solve of the drawn network
reads the worst Metal1 span at under 33% with both macro supply models. The
Metal1 rows of the IR run's current file do not balance at about 100,000
nodes a rail (record Supply EM on the Rails and the Stacks), and these rows
are among them. The check still fails on them, and the miss is listed.

Seven clock leaf buffers were still without a load. Each drove the second
clock pin of a macro whose pins hung on two leaves, and the step removed
only the first leaf's buffers. Runs 37 and 38 removed the buffers of every
leaf that a macro's clock pins leave.

4 Run 36
========

At a schedule of 0.40 ns the step chose levels from its estimates as
before, and several macros ended further from their schedule than in run
35 (``u_win_2`` 0.145 ns, ``u_win_6`` 0.149 ns at the slow corner, tree
stage), because the estimate of the new buffer's delay and wire misses by
up to 0.2 ns. Sign-off read the read of ``u_win_2`` into
``u_collar_win_2/read_q[15]`` at -0.286 ns, 36 endpoints in all. The port
skew failed as in run 35, on the same chain end (0.652 ns at the slow
corner, 93 of 394 port registers over 0.5 ns), and the supply EM check's
file rows read 61.4% (VDD) and 66.7% (VSS) on Metal1. The reset crosstalk
check passed at 0.231, the utilization check at 53.13%.

5 Run 38
========

Run 38 measured the lead after the branch was made: a macro that fell short
of a 0.35 ns schedule moved its buffer up one level at a time while the lead
stayed within 0.50 ns. Eight macros moved, but several moved onto the same
tree net, which then slowed with its new loads, and after the last legalization
the leads read 0.135 to 0.454 ns at the slow corner (``u_cur_0`` 0.135,
``u_win_6`` 0.149, ``u_win_2`` 0.183 ns), no nearer the schedule than in run
35. Its two-cut via stage then left one router marker (a Metal5 spacing of
``clknet_2_0_0_tck`` at (1,471.13, 755.57) um) that no via of the stage
touched, and the stage stopped, as it must.

6 State after Run 38
====================

Commit 2b96576 builds run 35. Its sign-off passes every check except the
setup slack of the SRAM reads in func and mbist (-0.058 ns, 26 endpoints)
and the port skew at one scan chain end (0.554 ns against 0.5 ns), both
listed in ``signoff/pending``. Of the own checks the utilization (53.13%),
rail EM, tap feed, reset crosstalk (0.183), clock timing, router
DRC, scan shift, MBIST and four-state checks pass, and supply EM on the IR
run's Metal1 rows, seven cells without a load and three rules of the clock
rule check fail and are listed. Runs 36 and 38 and the changes that they
tried are not in the tree.

The causes left for the next runs are these:

- The macro clock step chooses a tree level for each macro alone. A level
  shared by several macros, or a branch of its own from the root with its
  delay set to the schedule, would make the lead a design value.
- Scan stitching picks a chain's end by place before the tree. The collar
  registers of the queue macros are reached at about 2.5 ns against a mean
  of 1.95 ns, so a chain that ends on one fails the port skew.
- The supply EM check reads Metal1 rows of the IR run's current file that
  do not balance, and the figure there grew from 60.2% to 66.1% when the
  stacks came closer (runs 34 and 35).

7 Trunk Rounds in the Column Gap
================================

The port skew miss of run 35 and part of its setup miss were read back to
the trunk rounds. Each round routes a faulted trunk again with its
neighbours. In the 24 um gap between the two macro columns (x from 743 to
767 um) few tracks are free, and a trunk routed again there climbed the gap
in steps of a few microns, with a via pair at each step. Three nets of run
35, from its first detailed route to the saved database, measured with the
DEF's wires:

=============================  ==================  ==================
Net                            Length (um)         Vias
=============================  ==================  ==================
``clknet_2_0_0_clk``           1,755 to 2,037      33 to 201
``clknet_4_2_0__000919_``      1,204 to 1,920      --
``clknet_4_5_0__000919_``      1,176 to 1,972      --
=============================  ==================  ==================

(The vias of the two divided-clock nets were not counted.) The layout
tool's own extraction of the flow gave the same shift in the clock
arrivals: at the first detailed route ``u_cur_1``'s clock pins led its
capture registers by 0.336 ns and ``u_collar_cur_2/expect_2_q`` stood
0.163 ns above the mean of its clock's registers; after the trunk rounds
the lead was 0.034 ns and the register stood 0.435 ns above the mean
(sign-off: 2.507 ns against 1.953 ns). At sign-off the stage of
``clkbuf_3_3_0`` read 0.66 ns, against 0.189 ns estimated at the clock
tree.

Since then each round is compared with the stage's first route
(``scripts/trunk_detour.py``): a clock net that the round made more than 5%
plus 10 um longer, or gave more than 1.5 times plus 10 its vias, is held on
its first wire, and the round is made again without it, at most three
times. A held net keeps the faults of its first wire, which the clock rule
check then judges. The layout tool's ``repair_clock_tree`` on run 35's
routed database was tried once as well: it undid its own round (DPL-0002)
and gained nothing.

8 Run 40
========

Run 40 took run 35's database after the tree's placement (stages up to
3_3 copied) and built the rest with three changes: the trunk rounds'
guard, the macro clock step's removal of the second clock pin's leaf
buffers, and the read register of each MBIST collar moved one
``sg13g2_buf_2`` behind its leaf. The collar's read register has the 2:1
port select in front of it (about 0.3 ns) that the functional capture
registers lack, and its read path had set the setup miss of run 35.

Sign-off's ``slack`` and ``clocks`` groups alone were run
(``--only slack,clocks``). Setup was +0.166 ns, on the read of ``u_win_2``
into ``u_collar_win_2/read_q[25]``; hold +0.070 ns at the fast corner in
func and shift (``scan_in[5]`` into a lane's scan input); removal +0.040 ns
in shift at the fast corner (``axil_aresetn`` into the divider's reset
synchronizer); every port skew under its bound, the worst 0.286 ns in func
at the slow corner at ``u_ref_ingest/ready_q``. The only failures were the
four pending rows of run 35 that no longer missed, which left the list.

The buffer on the leaf left leaf nets that drive registers and a buffer
together, and the clock rule check of the first detailed route flagged
1,708 width and 2,132 spacing faults on them. Run 40 was not taken further.

9 Run 41
========

Two buffers on the leaf, as in run 40 otherwise. It was stopped in the
routing stages once run 42's form was chosen, and deleted.

10 Run 42
=========

The form of commit 3133554: the read registers of each leaf hang on the
net above the leaf's buffer, behind three ``sg13g2_buf_2`` in series, so
that every clock net drives only registers or only buffers. From run 35's
stages up to 3_3, as run 40.

- Clock tree stage: worst setup +0.08 ns on estimated wires; the collar
  read registers were clocked 0.356 ns (``u_win_2``) to 0.593 ns after
  their macro; 423 buffers in 141 branches; 24 leaf buffers left without a
  load were removed; 645 trunk and 1,372 leaf nets.
- First detailed route, clock rule check: 20 width, 32 spacing and 14 pin
  reach faults (2.300 um), and via cut faults.
- Trunk rounds: the first kept round 6 with 23 faults and held
  ``clknet_3_1_0_tck``, ``clknet_4_5_0__000919_``,
  ``clknet_4_7_0__000919_``, ``clknet_7_22__f_clk`` and
  ``clknet_5_21__f__000919_`` on their first wire; the second kept the
  timing rounds' database (21 faults).
- The flow's own timing after its ECO: worst setup -0.08 ns (run 35:
  -0.21 ns), hold +0.10 ns; the router's DRC 0 markers. GDS built.

Its whole sign-off run stopped when the disk filled (an operating system
error, no verdict), and the machine that held run 42 was then replaced, so
no sign-off figure of run 42 exists.

11 Run 43
=========

Run 43 is commit 3133554 (run 42's form) built from a clean clone with an
empty build folder by ``make signoff``, on a new machine. Its stages took
the same decisions as run 42's (the same collar read register figures at
the clock tree, the same held trunks). The layout to GDS took 53 minutes
at four threads, the sign-off run 35 minutes at six jobs and the own
checks 6 minutes (93 min 48 s in all, with CI running beside it for 11
minutes).

Sign-off gave SIGNOFF FAIL on two checks. Setup was +0.192 ns at the slow
corner and hold +0.110 ns at the fast corner, 63 of 63 slack items passed,
power 147.2 mW.

- ``electrical``: 16 clock pins over Liberty's fanout limit of 8 in every
  mode and corner, the worst ``clkbuf_7_1__f_clk/X`` with 14 loads. Each
  collar branch had been hung on the net above its leaf, one buffer a
  leaf, and up to seven leaves of one net had collar read registers.
- ``record``: the recorded setup slack was still run 35's (-0.058 ns).

Of the own checks, the clock rule failed on 9 width, 12 spacing and 14 pin
reach faults (up to 2.300 um) and on 140 of 3,278 trunk layer changes with
one cut; supply EM on the IR run's Metal1 rows at 60.7% (VSS). The rows of
run 35 for width, pin reach and via cuts held them, the spacing was not
listed, and the row for cells without a load was stale: the check passed
(0 of 61,845 cells). Rail EM, the tap feed, utilization (53.13%), clock
timing, reset crosstalk (0.179, ``net2188``), the router's DRC (no
markers), scan shift, MBIST and the four-state reset passed.

The branch was then changed so that the leaves of one net share the
branch's first buffer (an ``sg13g2_buf_4``), which adds one load to the
net whatever the number of leaves, and the clock tree stage stops with an
error where a net of the branch would drive more than 8 loads.

12 Run 44
=========

Run 44 is the shared first buffer of the collar branch (commit of this
record's section), from run 43's stages up to the detailed placement in the
working copy. The clock tree stage hung 448 collar read registers of 141
leaves behind 45 shared ``sg13g2_buf_4`` and two ``sg13g2_buf_2`` a leaf,
clocked 0.429 ns (``u_win_2``) to 0.666 ns (``u_win_1``) after their macro
on estimated wires. The first trunk stage held ``clknet_2_0_0_tck``,
``clknet_3_1_0_tck``, ``clknet_6_2_0_clk``, ``clknet_4_7_0__000919_``,
``clknet_7_22__f_clk`` and ``collar_read_clock21948`` on their first wire
and kept its sixth round with 16 width and spacing faults; the second kept
its first round with 12. Global routing ended with 2 tracks of overflow on
2 gcell edges, and the router's DRC with no marker.

Sign-off, run with ``--record``, gave SIGNOFF PASS: 29 checks passed, and
frozen, rebuilt, levels, faults and record had nothing to judge (the record
was written). The figures were these:

- Setup +0.209 ns in func at the slow corner
  (``u_window_read/window_capture_q[4][5]`` to ``window_row[85]``), +0.251
  ns in mbist (the read of ``u_nv_1`` into ``u_collar_nv_1/read_q[30]``);
  hold +0.110 ns at the fast corner in every mode
  (``u_tap/u_status_sync``).
- Port skew of ``clk`` 0.488 ns against 0.5 ns in func at the slow corner, at
  ``u_collar_cur_3/read_q[22]``, which ends a scan chain and is now clocked
  about two buffers late (2.432 ns against a mean of 1.944 ns). Only 12 ps
  are left there.
- Every electrical item passed, the fanout of 8 included.
- Power 146.8 mW on the peak workload; IR drop 0.98% (VDD) and 0.96% (VSS);
  cell area 1,079,300 um2; wire length 4,059,100 um.

Own checks: rail EM passed (worst Metal5 59.5% with the macro ports apart,
VSS; Metal1 at most 35.1%), as did the tap feed, utilization (53.13%),
clock timing, reset crosstalk (0.239, ``net24824``), the router's DRC,
cells without a load (0 of 60,731), scan shift, MBIST and the four-state
reset. Supply EM failed on the IR run's Metal1 rows at 60.6% (VDD) and
68.2% (VSS), at (1,428.75, 158.57) um beside a stack, where the bound on the
cells' currents reads 35.1%; the clock rule failed on 11 width faults, one
spacing pair, 17 pin reaches up to 2.265 um and 162 of 3,369 layer changes
with one cut. Each stands in ``signoff/pending`` with its figure, so the
own checks end OPEN.

13 Not Checked
==============

The hand-off views and the full decks were run on run 44 only (record
Release 2.0). The stricter antenna deck was run on none of these layouts.
Runs 40 to 42 and 44 were built from copied stages in the working copy; run
43 and the release run of record Release 2.0 were built from a clean
checkout.

