.. ============================================================================
.. full_pass_2_1.rst
.. Full passes of the clock-gated release 2.1
.. ============================================================================

==============================
Full Passes of Release 2.1
==============================

1 Netlists
==========

Release 2.1 adds the clock gates of the Leros-IME Specification, section
14.3, to the RTL of release 2.0. Each run below was built with ``make gds``
in the working copy from an empty layout folder, at four threads, except run
48, which took run 47's stages up to the detailed placement. The synthesized
netlists are compared with release 2.0's in the table below. The starting
utilization is the floorplan stage's, on the scan netlist and the core of
release 2.1.

==============================  ===========  ============  =============  ==========
Netlist                         Cells        Registers     Clock gates    Start
==============================  ===========  ============  =============  ==========
release 2.0 (run 44)            47,729       8,878         3              53.13%
first gated RTL (run 45)        38,527       8,879         143            52.93%
frozen RTL c0bbd97 (46 to 48)   38,391       8,879         147            52.92%
==============================  ===========  ============  =============  ==========

On release 2.0's core the scan netlist of run 45 started at 51.21%, outside
the band of 53% within 0.5 point, so the core was shrunk at its ratio of
1.6:1 before run 45 (Leros-IME Specification, section 15.4). Run 46's RTL adds
the gates of search control's position counters and of the register file's
configuration bytes, which had been left on their multiplexers because the
two-state bench failed with them; the reset term of every gate removed that
failure. The placed design of runs 47 and 48 keeps -0.071 ns of setup slack
at the slow corner (TNS -0.245 ns), 1.1% of the period.

2 Runs
======

Each run was judged by the sign-off command with its own output folder. The
lines that failed are quoted below.

Run 45 (first gated RTL) failed three checks. The slack check found one
window path 14 ps short in func and mbist::

    fail setup/func/slow_1p08V_125C: -0.014467 ns (at least 0), u_window_read/window_capture_q[4][2]$_DFF_P_/Q
         to u_window_read/window_row[2]$_DFF_P_/D; 1 of 19618 endpoints miss

The ECO had left that path at +0.01 ns on its own extraction. Its timer reads
the nominal extraction, and sign-off takes the slow corner's capacitance 12%
higher. The ECO now aims at 0.05 ns of setup (``eco_setup_margin``). The
electrical check found one clock buffer over Liberty's fanout limit::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_12_clk/X 10 (at most 8)

That leaf net drove five tree buffers, a collar gate and four macro clock
branches. The macro clock step hung each branch on the tree net with the
lead it wanted, whatever that net's load. It now passes over nets at the
limit, and the clock tree stage stops on any clock net over it. The record
check failed on the figures of release 2.0, as expected.

Run 46 (frozen RTL) passed the slack and electrical checks and failed the
port skew of ``clk``::

    fail port_skew/func/slow_1p08V_125C/clk: 0.52435 ns (at most 0.5), u_ref_ingest/last_q$_DFF_P_/CLK at 2.783,
         mean 2.258; 2 of 393 port registers over

The ``ref_tlast`` register sits between the macro columns, and its branch
hangs below a one-drive buffer on a long wire, 0.489 ns on the tree's own
estimate. The clock tree stage now sizes up the slowest buffer above any
port register clocked more than 0.40 ns after the mean, until none is
(``flow/port_registers.tcl``). On run 47's tree one step to a two-drive
buffer brought every port register within 0.239 ns after the mean.

Run 47 carried the fixes of run 45 and was stopped in its ECO, once run 46
had shown the port skew miss on the same tree. Run 48 took run 47's
detailed placement and rebuilt the tree with the port register step.

3 Gating report
===============

``make check-gating`` counts the registers behind each gate on a netlist and
the cycles of the workload run on which each gate is closed, from a module
bound to every ``clock_gate`` in the two-state simulation of the RTL. On the
synthesized netlist of run 46 it gave the lines below, by unit (the lane and
collar rows repeat for each instance).

::

    unit                          gates   gated    free  stopped   share
    g_lane[0].u_lane                  4     338       0      188   55.6%
    u_axil_regs                       3      24      64       24   27.3%
    u_collar_cur_0                    3      77       0       77  100.0%
    u_correction                     21    1768      42     1768   97.7%
    u_cur_ingest                      2      26      75       26   25.7%
    u_mbist_ctrl                      1      12      27       12   30.8%
    u_mv_cost                         0     125       0        0    0.0%
    u_nv_row                          5      61      95       61   39.1%
    u_ref_ingest                      2      24      76       24   24.0%
    u_search_ctrl                     8     182     284      182   39.1%
    u_tap                             0       0     146        0    0.0%
    u_tracker                        36    2027       0     1548   76.4%
    u_window_read                     0     680       0        0    0.0%
    total                           147    8035     844     5851   65.9%
    gating_report: PASS 147 gates, 8035 of 8879 registers gated, 65.9% stopped on more than half of the workload cycles

A register counts as stopped when its gate is closed on more than half of
the workload's 15,919 cycles. The window read, the vector cost and the
tracker's candidate pipeline sit behind the engine gates only, which are open
for 98.2% of the workload, because the search runs for nearly all of it. The
correction's gates are closed for 98.2% to 99.8% of the cycles, the collars'
for 99.9%, and the tracker's rank gates for 97.7% to 99.3%. The own checks run
the same report on the netlist of the final layout, where it gives the same
counts for run 46.

4 Tests of the gated RTL
========================

The tests below ran on the frozen RTL (c0bbd97), in the working copy or in
CI where the line says so.

=================================  ==================================================================
Test                               Result
=================================  ==================================================================
locked bench, two-state            11 of 11 runs pass; 979 cycles per macroblock, correction latency
                                   14 in every run that corrects, as in release 2.0
unit benches (``make unit``)       20 of 20 pass in the four-state simulator (CI on c6112ff)
bad inputs                         23 of 23 fail with their own error line (CI on c6112ff)
(``make unit-bad-inputs``)
port comparison                    11 of 11 runs equal at the ports, 1,839 to 58,323 transfers a run;
(``make port-compare``)            only the PARAMS revision field differs, as allowed
gate-enable mutants                62 of 62 caught: 31 classes, each held at 0 and at 1; first failing
(``make check-gate-mutants``)      run workload (42), tap_mbist (6), a unit bench (11), frames,
                                   core_reset or backpressure (3)
second bench (record Extra Bench)  3 runs pass; with the locked bench every mutant of sign-off's draw
                                   caught (30 of 30, 20 of 20)
=================================  ==================================================================

The port comparison builds release 2.0's RTL from commit 37c3dd6 and the
tree's RTL with the same locked bench and a bound trace of every port
transfer, runs each bench run of both manifests and compares the traces
cycle by cycle::

    port_compare: allowed difference: PARAMS (0x18) bits [23:16] read 2 in release 2.0 and 3 in release 2.1, nothing else
    workload       equal 1841 transfers and 91 samples, 1 PARAMS reads allowed, bench pass/pass
    frame_wrap     equal 58323 transfers and 1285 samples, 1 PARAMS reads allowed, bench pass/pass
    port_compare: PASS 11 runs equal at the ports

Its bad inputs, a trace with one result moved by a cycle, one with a changed
PARAMS field and a missing trace, each fail (``make port-compare-fail``)::

    port_compare_moved: fails as it must: short          FAIL after 9 equal transfers, first difference at line 21:
        '995 res data=...042c' against '996 res data=...042c', bench pass/pass

The workload's case files are those of release 2.0. Their sha256 sums begin
as follows in both commits: ``cfg.hex`` 178dc65df782, ``cur.hex``
a3d7cb019e47, ``ref.hex`` bceabb6e782b, ``fv.hex`` 36183b9fea02, ``res.hex``
363190b53e0c.

The two-state bench of the RTL in the sign-off command also runs from random
starts on the netlists (gatesim). A random-start run of the RTL in Verilator
(``--x-initial unique``, with seeds up to 22 at least) found, before the reset term of the
gates, result mismatches at seeds 15, 17 and 22, which that term removed;
assertions of the RTL and the model that fire before the reset acts remain
at some seeds, as they do on release 2.0's RTL. That bench is not part of the
tree and was not run again on the frozen RTL.

5 Sign-off of run 48
====================

``signoff run signoff/leros_ime.toml -D build=build/flow48 -j 6 --record``
ended with the line below, and its figures were written to
``runs/signoff.csv``::

    SIGNOFF PASS leros_ime: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are given beside release 2.0's (run 44) in the table below.

==================================  =================  =================
Figure                              Release 2.0        Release 2.1
==================================  =================  =================
setup, func and mbist, slow         +0.209, +0.251 ns  +0.156, +0.156 ns
hold, fast                          +0.110 ns          +0.098 ns
``clk`` port skew, func, slow       0.488 ns           0.237 ns
power, peak workload                146.8 mW           105.6 mW
registers (sequential)              60.6 mW            33.7 mW
macros                              41.9 mW            41.9 mW
clock network                       27.2 mW            12.4 mW
combinational                       17.2 mW            17.6 mW
IR drop at peak, VDD and VSS        0.98%, 0.96%       0.73%, 0.70%
cell area                           1,079,300 um2      1,031,000 um2
die area                            4,455,265 um2      4,315,242 um2
==================================  =================  =================

The ``clk`` port skew keeps 0.263 ns of its 0.5 ns bound, at
``u_nv_row/nv_a_en`` (2.501 ns against a mean of 2.264 ns). The scan
stitching keeps chain ends off the registers that the tree clocks late or
early, so no chain ends on a collar read register. The 16 chain ends drive
``scan_out`` and count among those port registers in func, within the 0.237
ns above. In shift every register counts, and the skew of ``clk`` is 1.020
ns against 1.2 ns, at ``u_collar_win_7/read_q[8]``.

``scripts/power_by_unit.py`` sums sign-off's instance power by unit. Only the
registers, gates and macros keep a unit's name in the flat netlist, so the
combinational cells are counted together. On run 48 it gave::

    group                           cells        mW   share
    macros                           2389     42.07   39.8%
    lanes                            2052     13.29   12.6%
    clock tree                       1951     11.99   11.4%
    logic without a unit name       26981     11.00   10.4%
    u_window_read                     680      7.80    7.4%
    u_tracker                        2063      7.42    7.0%
    repair buffers                  10652      5.93    5.6%
    u_search_ctrl                     474      2.06    1.9%
    u_correction                     1831      0.42    0.4%
    MBIST collars                    1120      0.24    0.2%
    total                          199399    105.62

The correction (9.9 mW in release 2.0), the collars (7.1 mW) and the tracker
(12.7 mW) give most of the saving, as the plan expected. The lanes, the
window read and the tracker's candidate pipeline work on nearly every cycle
of the workload, behind the engine gates only.

The own checks on run 48 (``make own-checks`` with its sign-off folder)
passed every check but the clock rule, which misses on the four rows listed
in ``signoff/pending``. Supply EM now passes: the worst Metal1 row of the IR
run's current file reads 41.3% (VDD) and 38.3% (VSS), the bound on the cells'
currents 42.4% on Metal1 and 49.1% on a macro's Via4 array, and the solved
network 43.2% (Metal5). The IR run's file still holds 100,855 (VDD) and
108,888 (VSS) Metal1 nodes that do not balance, as in release 2.0; the worst
row is no longer near the limit, so the row of the pending list was taken
off rather than given a ``tool:`` reason. The worst tap draws 31.5 mA at 1.25
times peak (VSS, south end of the middle trunk), the reset crosstalk is at
most 0.205 of the supply over 2,781 nets, no cell lacks a function, and the
scan, MBIST and reset simulations of the final netlist pass.

The clock rule was judged again on run 48: 18 narrow wire pieces (17.6 um
on 9 nets), two spacing pieces at 0.220 um, 53 pin accesses up to 8.17 um
past their pins and 219 of 4,405 trunk layer changes with one cut. Release
2.0 had 11, one, 17 and 162 of 3,369. The tree has more trunk layer
changes, because every gate output that drives buffers is a trunk (654 trunk
nets of ``clk`` in run 48), and the same limits as before hold: the trunks that the rounds keep
on their first wire, rounds that stop without converging after six, accesses
that the router takes the same in every round, and two-cut vias that fit
nowhere beside their neighbours.

6 Power at placement
====================

The plan asked for a power estimate at placement, by unit, before detailed
routing. It was not made then: runs 45 to 48 went to sign-off's power run
directly. It was made afterwards on run 48's detailed placement with
``flow/power_estimate.tcl``, which reads the pin activity of sign-off's
workload run on the final netlist, annotates every pin that the placed
netlist shares with it (122,178 pins; the 75,940 others belong to cells added
after placement) and times the cells at the typical corner on estimated
wires. The clock tree is not built at that stage. It gave 91.5 mW: registers
31.2, macros 41.9, combinational 15.4 and the clock pins of the gates and
ports 3.0 mW, against 33.7, 41.9, 17.6 and 12.4 mW at sign-off. By unit
(``scripts/power_by_unit.py``) it gave::

    group                           cells        mW   share
    macros                           2389     41.97   45.9%
    logic without a unit name       27507     11.07   12.1%
    lanes                            2052     10.75   11.8%
    u_tracker                        2063      7.55    8.3%
    u_window_read                     680      5.45    6.0%
    u_correction                     1831      5.26    5.8%
    total                           48331     91.46

The correction reads 5.26 mW at placement against 0.42 mW at sign-off, and
the lanes and window read also read differently. The cause was not traced;
the timer may give the registers behind a gate the clock's own activity where
the tree is not yet built. The placement figure is therefore an upper bound
for the gated units, not a check of the gating.

The cause was traced afterwards to the script's reading of the activity's
names, which left every register with an index on the timer's own activity.
The fixed estimate reads the correction at 0.43 mW on the same database
(record Power Estimate before Detailed Routing, sections 2 and 3).
