.. ============================================================================
.. extra_bench.rst
.. Second bench against the surviving mutants
.. ============================================================================

==========================================
Second Bench Against the Surviving Mutants
==========================================

1 Bench
=======

The sign-off run of the release 2.1 RTL left seven mutants that the locked
bench does not catch: an inverted clock at a clock gate, two gates that lose
their reset term, a tracker rank that stores the wrong vector, two MBIST
collars that never run and a collar that overwrites its first failing
address. The locked bench stays as it is. A second bench of the same top,
``leros_ime_extra_tb`` in ``tb/extra/``, instantiates the locked bench's
stream sources, final-vector responder, result checker, AXI4-Lite master, TAP
driver and watchdog, and the SRAM model with its fault package. The sign-off
configuration names it as an ``[[extra_bench]]``, so the coverage and mutant
checks run it beside the locked bench. It does not count at a release.

Its three runs are given in the table below. Each takes ``+period_ns=6.667
+layout_revision=3``, and the times are Verilator's on the tree.

==============  ===========================================================================  =====
Run             Checks                                                                       Time
==============  ===========================================================================  =====
``gates``       every gated edge falls on a rising ``clk`` edge, every gate outside the      0.8 s
                lanes passes every edge while its reset is asserted, writes to LAMBDA and
                FRAME without their byte strobes change nothing, the small case's results,
                a whole MBIST run with every macro passing
``mbist_each``  one MBIST run per macro with a stuck-at bit in that macro alone, moved to a  3.7 s
                second address after the port A pass, and a last run without a fault: the
                faulty macro alone fails and reports the address of port A
``tracker``     results of the tracker case, in which every rank of every partition is       3.1 s
                chosen once in a macroblock whose mode shows the choice
==============  ===========================================================================  =====

2 How the Checks Reach the Design
=================================

The mutant check simulates the RTL as Yosys flattens it. Only the kit cells
and the macros stay instances, and every other net is renamed, so a
hierarchical reference into ``dut`` does not build there, and a check bound
to ``clock_gate`` would find no instance. The gate check is therefore bound
to ``sg13g2_slgcp_1``, the one cell behind each ``clock_gate``. It counts 147
gates in the RTL and in the flattened netlist alike. The clock process of the
bench records each ``clk`` edge in the check package before any process that
the edge wakes can run, so a gated edge is compared with the ``clk`` edge that
caused it. ``lite_clk`` rises on ``clk`` edges, so the register-file gates
obey the same rule, and the check tells them from the core's gates by their
clock period.

The reset check runs in four windows: both resets from time 0, the
register-file reset alone, the core reset alone, and both resets again at the
end of the MBIST hold. A window opens two cycles after the reset is asserted
and closes before the release. The lane gates are left out, because
``sad_lane`` holds no register with a reset and its gates have no reset term.
The run fails unless every one of the 123 other gates was seen passing edges
in reset, and every gate opened at least once.

For the same reason the tracker is judged at the ports. The tracker case has
a flat reference under a noisy current, so every candidate of a partition has
the same raw SAD and the vector costs alone order the tracker and decide the
correction. Its 16 checked macroblocks stand in the even columns of the
second row of a 34 by 2 frame, where no two share a neighbour entry. The
final vectors of the first row and of the left neighbours set each one's
predictors, so that one mode wins outright and each partition that it shows
takes a rank that no other rank ties. Four macroblocks show each mode, and
together they show every rank of every partition. The case generator fails
unless each checked macroblock shows its mode and ranks.

In ``mbist_each`` the fault of macro m sits at address 17 + 13m with value m
mod 2, and moves 2,640 cycles after the request to address 250 - 11m with the
other value. Port A reads its first address for the last time about 2,500
cycles after the start, and port B reads any address for the first time
after about 2,816.

3 Runs
======

``make bench`` passed all eleven runs of the locked bench, with
``cycles_per_mb`` 979 and ``correction_latency`` 14. ``make extra-bench``
passed the three runs, which printed::

    clock gates: 147 bound, 24 in the lanes, 147 opened, 123 passed every edge in reset
    MBIST run 6: done 1 refused 0 fail 00000001000000 first 00 00 00 00 00 00 5f 00 00 00 00 00 00 00
    case tracker: 34x2 macroblocks, lambda 16

The three runs also passed from a start of all ones and from a random start,
on the RTL and on the flattened netlist of the mutant check. ``make cases``
passed with the tracker case added, and ``engine_smoke-tracker`` passed in the
four-state simulator. ``signoff run signoff/leros_ime.toml --only
design,bench,mutants -j 4 --out build/signoff/extra`` ended::

    PASS  mutants      2 of 2 items passed, 290 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release

The tree's RTL has changed since the release 2.1 run, and the draw follows
the text of each expression, so five of the seven survivors are drawn again,
two of them under new numbers. The draw also holds two control mutants that
the locked bench does not catch: 92, the lambda gate opened without its byte
strobe, and 108, the reset term of a collar's fail gate, which the release
2.1 run had proved equivalent. A first run with the bench as committed left
92 alive. The ``gates`` run then gained the writes without strobes, and the
second run caught every mutant. The mutants that the locked bench leaves are
given in the table below with the run that catches each now.

==========================  ============================================================  ==========  ==============
Mutant (release 2.1, tree)  Change                                                        Before      After
==========================  ============================================================  ==========  ==============
17, 17                      ``clk`` inverted at the CLK pin of the tracker's engine gate  survived    ``gates``
18, 18                      ``~core_rst_n`` lost from the window gate                     survived    ``gates``
24, 23                      rank 3 of the lower 16x8 partition takes the vector of the    survived    ``tracker``
                            other branch
90, 90                      gate of ``u_collar_cur_3`` without ``clock_enable``           survived    ``mbist_each``
97, 99                      ``u_collar_win_6`` sets fail on every mismatch                survived    ``mbist_each``
109, not drawn              ``u_collar_cur_0.run_q`` held at 0                            survived    ``mbist_each``
110, not drawn              ``~rst_n`` lost from the gate of partition 2, rank 3          survived    ``gates``
not drawn, 92               LAMBDA written whatever ``axil_wstrb[0]``                     survived    ``gates``
106, 108                    ``~rst_n`` lost from the fail gate of ``u_collar_cur_1``      equivalent  ``gates``
==========================  ============================================================  ==========  ==============

Mutants 109 and 110 were judged on the flattened netlist that the release 2.1
run left, with the bench built on it. ``mbist_each`` failed on 109 and
``gates`` on 110, and the same build caught the other five survivors of that
draw. The figures of the two draws are given in the table below.

========================  ========  ========
Draw                      All       Control
========================  ========  ========
release 2.1 run           27 of 30  16 of 20
tree, locked bench alone  27 of 30  16 of 20
tree, both benches        30 of 30  20 of 20
========================  ========  ========

4 Bad Inputs
============

``make extra-bench-fail`` applies each patch in ``tests/cases/extra_bench/RUN/``
to a copy of the sources and fails unless run RUN fails there with a line of
its own. Each patch writes one of the mutants above as an RTL change, for the
one instance that the mutant touches. All eight failed as they must, in 4
minutes, with the first failure lines in the table below.

===============================================  ======================================================================================
Patch                                            First failure line
===============================================  ======================================================================================
``gates/tracker_gate_inverted_clock``            ``leros_ime_extra_tb.dut.u_tracker_clock_gate.u_cell.u_clock_gate_check rose at 13000,
                                                 away from a rising edge of clk``
``gates/window_gate_without_reset``              ``leros_ime_extra_tb.dut.u_window_clock_gate.u_cell.u_clock_gate_check stopped an edge
                                                 in reset at 27000``
``gates/rank_gate_without_reset``                ``...g_partition[2].g_rank[3].u_rank_clock_gate.u_cell.u_clock_gate_check stopped an
                                                 edge in reset at 27000``
``gates/lambda_write_without_strobe``            ``LAMBDA after writes without its byte strobe read 0x000000c3, expected 0x0000005a``
``mbist_each/collar_clock_stopped``              ``MBIST with faults in macro 11 at 0xa0 and 0x81``, with fail bit 11 at 0
``mbist_each/collar_never_runs``                 ``MBIST with faults in macro 8 at 0x79 and 0xa2``, with fail bit 8 at 0
``mbist_each/collar_first_address_overwritten``  ``MBIST with faults in macro 6 at 0x5f and 0xb8``, with first address b8
``tracker/rank_vector_select``                   ``result 50 mismatch``, mode 0 at (40,4) against mode 1 at (40,8) in quarter pels
===============================================  ======================================================================================

5 What Stays Open
=================

No mutant of the tree's draw survives. Other draws (``--seed``) were not
tried. The checks of CI's sign-off step (lock, design, bench, coverage and
mutants) also passed with both benches, with 98.8% of lines and 94.0% of
branches covered, the same as by the locked bench alone, so the second bench
reaches no line that the locked bench misses.

At a release only the locked bench counts. It alone catches 27 of 30 and 16
of 20, which still meets the bars of 85% and 70%, and the seven mutants of the
tree's draw that only the second bench catches stay uncaught there.

The rule that every gate on a reset domain opens while its reset is asserted
is stated in the RTL and not in the Leros-IME Specification. The reset check
follows the RTL's rule, and it finds the lane gates by their instance name.

The tracker run sees a rank only where the correction chooses it and the
mode shows it. A fault in an entry that is never chosen passes, and so does
one that swaps the raw SADs of two candidates of a partition, which are equal
in this case. Its reference is the model's result file, not a model of the
sorted insert inside the bench, which could only read the tracker through
hierarchical names.

``make extra-bench-fail`` takes about 4 minutes for its eight builds and is
not among the CI steps.
