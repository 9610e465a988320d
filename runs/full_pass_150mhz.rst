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
project's own checks, except runs 37 and 38, which stopped earlier. The
flow ran at four threads and sign-off at six jobs.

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

6 State
=======

The final commit builds run 35. Its sign-off passes every check except the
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

7 Not Checked
=============

The hand-off views, the full decks and the stricter antenna deck were not
run on these layouts. No run was made from a clean checkout.

