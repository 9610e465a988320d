.. ============================================================================
.. benches_2_2.rst
.. Random starts, ingest boundary and unit seeds
.. ============================================================================

==========================
Benches of Release 2.2
==========================

1 Random start of the engine
============================

``make random-start`` runs each of the eleven runs of the locked bench, with
the plusargs of design.json, while ``leros_ime`` and every instance below it
run in two states from register values drawn from a start seed. The bench
stays in four states with its own seed 1. A monitor bound into the bench
prints whether the core reset synchronizer output (``u_clock_reset``,
``core_rst_n``) starts asserted or released and the time at which the core
reset acts. The verdict sorts every error report of a run into those at or
before that time and those after it, and also fails a run on a ``BENCH FAIL``
line, on a missing ``BENCH PASS`` line, or on an exit without a report.
The random-start runs of release 2.1 were made in Verilator by hand and were
not kept (record Full Passes of Release 2.1, section 4), and their seeds do
not carry over to this simulator.

The RTL of the tree (release 2.2, with the revision cells) ran at start
seeds 1 to 40, which is 440 runs, in 197 s with two runs side by side
(``SIM_JOBS=4``). The verdict ended with the line below::

    random_start: FAIL 143 of 440 runs: 143 fired only before the core reset acts, 0 failed after it or could not be judged

Every report came at 3,334 ps, the first rising edge of ``clk``, and only at
seeds where the synchronizer output starts asserted. ``rst_n`` falls at
1,000 ps, but an output that is low already gives the asynchronous resets of
the engine no edge, so its registers keep their start values until the first
``clk`` edge, where the reset term of every clock gate lets them take their
reset values. The checks that sample at that edge read the start values.
Where the output starts released it falls at 1,000 ps, the reset acts there,
and no check fired at any of those 12 seeds. Of the 28 seeds that start
asserted, 13 fired and 15 passed. After the core reset acts no run
failed, and all 440 runs ended with ``BENCH PASS``.

The results per start seed are given in the table below. Each seed gives the
same start state to all eleven runs, so a seed either passes or fires in
every run.

======  ===========  ========  ====  ====  ============================================
Seed    Core reset   Acts at   Pass  Fail  Fired before the reset acts
======  ===========  ========  ====  ====  ============================================
1       asserted     3,334 ps  11    0
2       asserted     3,334 ps  11    0
3       asserted     3,334 ps  11    0
4       asserted     3,334 ps  0     11    ``u_nv_0`` macro model
5       asserted     3,334 ps  0     11    ``result_in_hold``
6       released     1,000 ps  11    0
7       asserted     3,334 ps  11    0
8       released     1,000 ps  11    0
9       asserted     3,334 ps  11    0
10      released     1,000 ps  11    0
11      released     1,000 ps  11    0
12      asserted     3,334 ps  11    0
13      asserted     3,334 ps  0     11    ``result_in_hold``
14      asserted     3,334 ps  0     11    ``u_nv_0`` macro model, ``inserted_dx_in_window``
15      released     1,000 ps  11    0
16      asserted     3,334 ps  11    0
17      released     1,000 ps  11    0
18      asserted     3,334 ps  0     11    ``result_in_hold``
19      asserted     3,334 ps  11    0
20      released     1,000 ps  11    0
21      released     1,000 ps  11    0
22      asserted     3,334 ps  0     11    ``u_win_6`` macro model
23      asserted     3,334 ps  11    0
24      asserted     3,334 ps  11    0
25      released     1,000 ps  11    0
26      asserted     3,334 ps  0     11    ``inserted_dx_in_window``
27      asserted     3,334 ps  11    0
28      asserted     3,334 ps  0     11    ``inserted_dx_in_window``
29      released     1,000 ps  11    0
30      asserted     3,334 ps  0     11    ``inserted_dx_in_window``
31      asserted     3,334 ps  0     11    ``u_cur_3`` macro model, ``inserted_dx_in_window``
32      asserted     3,334 ps  11    0
33      asserted     3,334 ps  0     11    ``u_nv_1`` macro model, ``inserted_dx_in_window``
34      asserted     3,334 ps  11    0
35      released     1,000 ps  11    0
36      asserted     3,334 ps  0     11    ``u_win_2`` macro model
37      asserted     3,334 ps  0     11    ``result_in_hold``, ``u_nv_1`` macro model
38      asserted     3,334 ps  11    0
39      asserted     3,334 ps  11    0
40      released     1,000 ps  11    0
======  ===========  ========  ====  ====  ============================================

Some of the reports, as the verdict quotes them::

    result_in_hold                   4  44  leros_ime_tb.dut.result_in_hold: result offered during the MBIST hold
    u_nv_0.u_macro.violation         2  22  leros_ime_tb.dut.u_nv_0.u_macro.serve_b: both ports access address 0x55 in one cycle
    u_tracker.inserted_dx_in_window  6  66  leros_ime_tb.dut.u_tracker.inserted_dx_in_window: candidate dx 20 outside -16..15 reached the tracker

2 Misses of the random start
============================

No check is held off. The Leros-IME Specification, section 4.1, and the
Leros-IME Interface Specification, section 7, say that each reset acts
asynchronously when asserted and that the ready and valid outputs of a
domain are low while it is in reset. Neither says that any output is
undefined before the reset acts. The three checks below therefore stand as
misses, and ``signoff/pending`` lists them under the key ``random_start``.

===========================  ===============================  =====  ====  ==================================================
Check                        Place                            Seeds  Runs  Start values read at the first edge
===========================  ===============================  =====  ====  ==================================================
``result_in_hold``           top level, RTL assertion         4      44    ``mbist_hold`` and the correction's ``res_valid``
``inserted_dx_in_window``    tracker, RTL assertion           6      66    a valid candidate with dx outside -16 to +15
same-address access          SRAM model of ``u_nv_0``,        7      77    port A write and port B read enables on one address
                             ``u_nv_1``, ``u_win_2``,
                             ``u_win_6``, ``u_cur_3``
===========================  ===============================  =====  ====  ==================================================

The flip-flops of the kit clear on the level of their reset pin, so a
netlist would not keep its start values in reset as the RTL does here. That
rests on the cell function alone, and no netlist was run from a random start.

3 Bad input of the random start
===============================

``make random-start-fail`` applies each patch in
``tests/cases/random_start/`` to a copy of the sources and runs the workload
at start seeds 1 to 4. It passes only when a run fails after the core reset
acts, because failures before it are those of the tree. The one patch takes
the reset term out of the enable of search control's position counter gate.
Its counters then keep their start values, and every run stopped by the
watchdog::

    position_gate_without_reset: fails as it must: after  seed 1 workload: BENCH FAIL watchdog: no progress for 20000 cycles at 133603000

CI runs this target with the other bad inputs. It took 10 s.

4 Ingest bench at the full queue boundary
=========================================

The ingest unit bench checks that the current source reached the full queue
boundary, the last beat of the sixteenth macroblock ahead of the search, in
cycles with ``cur_tready`` low and in cycles that took that beat. Random
traffic alone reached it with ready low at seeds 1 and 3 to 8, but not at
seed 2. A directed step now follows the sparse traffic. It lets the search
catch up, stops it, sends the current stream at full rate up to that beat,
holds the beat back for eight cycles and then offers it. While the source
idles there, ready is low every other cycle, because ready counts the beat
at the port as taken whenever it is high. The check is unchanged.

The counts at seeds 1 to 8 before and after the step are given in the table
below, as cycles with ready low and last beats taken.

======  ==================  ==================  ==================
Seed    Before              Directed step       After, whole run
======  ==================  ==================  ==================
1       2, 2, pass          4, 1                6, 3, pass
2       0, 2, BENCH FAIL    4, 1                4, 3, pass
3       5, 3, pass          4, 1                9, 4, pass
4       11, 2, pass         4, 1                15, 3, pass
5       1, 2, pass          4, 1                5, 3, pass
6       3, 2, pass          4, 1                7, 3, pass
7       1, 2, pass          4, 1                5, 3, pass
8       2, 2, pass          4, 1                6, 3, pass
======  ==================  ==================  ==================

5 Unit benches at eight seeds
=============================

``make unit`` takes ``SEEDS``, a list of seeds, and runs every unit bench at
each in a folder of its own. The register file bench passed
``+layout_revision=3`` and failed at every seed on the PARAMS reads (for
example ``read 0x18 gave 00041008, expected 00031008``). It now takes the
revision of the bench runs in design.json, which is 4. The unit file list
already holds ``rtl/revision_cell.sv`` through design.json and the tie cell
models through ``tb/cells``, so the register file is built from the revision
cells in every unit bench that contains it.

``make unit SEEDS="1 2 3 4 5 6 7 8"`` ran 160 runs in 78 s, and every run
passed. The results are given in the table below. The figures are the same at
every seed.

==============================================  =============  ==================================
Run                                             Seeds 1 to 8   Figures
==============================================  =============  ==================================
correction, correction_gate                     pass           correction latency 14
infra_axil_regs                                 pass           --
infra_clock_reset                               pass           --
infra_tap_mbist                                 pass           --
sad_lane                                        pass           --
stream_ingest                                   pass           as in section 4
collar_gate, tracker_gate, search_ctrl_gate     pass           --
nv_row_gate, engine_gate                        pass           --
engine_smoke, 8 cases                           pass           979 to 990 cycles per macroblock,
                                                               correction latency 14 (0 in
                                                               frame_wrap)
==============================================  =============  ==================================

The bad inputs of the unit benches (``make unit-bad-inputs``) were run again
after the change of the ingest bench, and 23 of 23 failed as they must.

6 What was not run
==================

The random start ran in the four-state simulator's two-state mode on the RTL
only, not in Verilator and not on a netlist. Start values are drawn for the
engine only, and the bench kept seed 1. The verdict compares every report
with the time at which the core reset acts. Reports in the register file or
the TAP are also judged against that time, although their own resets act
later, which can only add failures. The ``make random-start`` target is not
in CI, because it fails on its listed misses. The reference stream of the
ingest bench has no boundary check, and none was added. The unit benches ran
in the four-state simulator only. The sign-off command was not run.
