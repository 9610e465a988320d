.. ============================================================================
.. lite_clock_races.rst
.. Simulation races at the divided register clock
.. ============================================================================

=============================
Races at the Divided Clock
=============================

1 Finding
=========

Synthesis of release 1.0 (run 21) warned that the divider flop clocks logic
that reads registers changing on the same ``clk`` edge, and that the
register file and the synchronizers of ``clock_reset`` leave reset on an edge
of the clock that releases them. In RTL simulation ``lite_clk`` rises in the
time step of its ``clk`` edge, after the ``clk`` registers have taken their
new values, while the cells take the values from before the edge. A bench
result that depended on this would differ from the hardware by one ``clk``
cycle. The full list of warnings and their dispositions is kept with the tool
notes.

The RTL shows one kind of transfer from ``clk`` to ``lite_clk``. The read
multiplexer of ``axil_regs`` passes STATUS (``cur_err``, ``ref_err``, the
MBIST hold flag and the busy flags of search and correction) and MB_COUNT
(``mb_count`` of ``u_nv_row``) to ``rdata_q``. ID and PARAMS are constants.
The statements of what the hardware takes are in the Leros-IME
Specification, section 3.1.

2 Timing of the transfers
=========================

The constraints define ``lite_clk`` as generated from ``clk`` by division by
2 on ``u_lite_buf/X``, with no exception between the clocks, and sign-off
lists the two as related. The layout tool was run on the run 21 database
with sign-off's parasitics to show the edges of one such path. At the fast
corner the path from ``mb_count[11]`` to ``rdata_q[11]`` is timed as
follows::

    max:   7.50    7.50   clock clk (rise edge)
          15.00   15.00   clock lite_clk (rise edge)
           6.54   slack (MET)
    min:   0.00    0.00   clock clk (rise edge)
           0.00    0.78 ^ u_nv_row/mb_count[11]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
           0.00    0.00   clock lite_clk (rise edge)
           0.00    1.33 ^ u_axil_regs/rdata_q[11]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
           0.24   slack (MET)

Setup is checked from the ``clk`` edge 7.5 ns before the ``lite_clk`` edge,
and hold against the ``clk`` edge at which ``lite_clk`` rises. ``lite_clk``
reaches the register file 0.55 ns after ``clk`` reaches the counter, and two
hold buffers on the data path keep the new count from that edge out of the
register. The register file therefore takes the value from before the edge.
The status path from ``hold_q`` holds by 0.20 ns at the fast corner and
0.58 ns at the slow one.

3 Bench check
=============

``tb/lite_clock_checks.sv`` is bound into ``axil_regs``. It records the time
step of every change of STATUS and MB_COUNT and of every accepted read of
either word, and fails with ``$error`` when a read and a change of the same
word fall into one time step. The step is compared from both sides, so the
order of the two inside the step does not matter. A small bench in the build
folder drove the bound module alone and saw both messages, and no message for
a change 1 ns after the edge.

Sign-off refuses a bench that reaches inside the design. With the file in the
bench list of ``design.json`` its design check failed on a copy of the
repository, while its bench check passed all runs with the bound module::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/lite_clock_checks.sv:65 bind axil_regs
    PASS  bench        14 of 14 items passed, 33 s

The file is therefore not in that list. It is added to the bench files on the
make command line, and the four-state runs of ``tools/sim.mk`` take the same
variable::

    make bench SIM_DIR=build/lite_clock \
        SIM_BENCH="$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") tb/lite_clock_checks.sv"

The check is limited to accepted reads, because the sources do change on
edges at which ``lite_clk`` rises. A copy of the bench with a counting probe
gave the figures in the table below, summed over the ten runs.

============================================  ======  ========
Count (Verilator, commit 091c78d)             STATUS  MB_COUNT
============================================  ======  ========
Changes of the source                         128     380
Changes in the step of a ``lite_clk`` rise    53      178
Reads accepted                                17      15
Reads accepted in a step with a change        0       0
============================================  ======  ========

A check that no source changes in such a step would thus fail on correct RTL.
The check as written shows the property that matters, which is that no value
compared by the bench was taken at a racing edge.

The patch ``tests/cases/lite_clock/mb_count_every_cycle.patch`` makes
MB_COUNT count ``clk`` cycles instead of results. Applied to a copy of the
repository (``patch -p1``), it fails every run in both simulators. Verilator
stopped the workload run at the first read of MB_COUNT::

    [119351000] %Error: lite_clock_checks.sv:46: Assertion failed in leros_ime_tb.dut.u_axil_regs.u_lite_clock_checks: MB_COUNT read at 119351.250 ns in the clk step that changed it

The four-state simulator reported the same line and went on, and the bench's
own compare of the value failed 8 ns later::

    BENCH FAIL axil: MB_COUNT at the end (0x14) read 0x00003e1f, expected 0x00000010 at 119359000

4 Results
=========

The bench was run with the check in both simulators on three versions of the
RTL. The results are given in the table below.

===================================  ==============  ==========================
RTL                                  Verilator       Four-state simulator
===================================  ==============  ==========================
commit 091c78d                       10 of 10 pass   10 of 10 pass
release 1.1, frame number and        10 of 10 pass   10 of 10 pass
layout revision (before commit)
commit 091c78d with the patch        10 of 10 fail   2 of 2 fail (workload,
                                                     tap_mbist)
===================================  ==============  ==========================

Every passing run printed the same figures as without the check (workload
``cycles_per_mb 979``, ``correction_latency 14``). The release 1.1 runs were
made on the working tree with the check added on the command line, as in
section 3.

5 Reset release
===============

The register file is reset through ``lite_rst_n``, the output flop of
``u_lite_reset``, which is clocked by the same ``lite_clk``. A release
therefore arrives just after the edge that made it, and the register file
leaves reset at the next edge. Timing checks it as recovery and removal, met
by 13.35 ns at the slow corner and 0.27 ns at the fast one in run 21. In
simulation the synchronizer output changes by non-blocking assignment after
every flop of that edge has sampled, which is the same order, and the
lite_reset run checks an access in the first cycle after the release. The
divider flop is released the same way on ``clk`` (recovery 4.64 ns, removal
0.48 ns). The bench changes its reset ports 1 ns after a ``clk`` edge, so no
reset edge meets a clock edge in simulation.

6 Not run
=========

The check is not part of the sign-off bench or of CI, because sign-off
refuses the bind, so it guards only the runs that add it as in section 3.
It was not run on the netlists, where ``axil_regs`` is flattened away and the
bind has no target, nor with coverage and mutants. The patched copy was run
in the four-state simulator on two tests only. No synthesis was rerun on the
design, so the warnings stand as logged in run 21.
