.. ============================================================================
.. unit_gate_benches.rst
.. Unit benches of every gated unit around their events
.. ============================================================================

===============================
Unit Benches of the Gated Units
===============================

1 Benches
=========

Every gated unit has a unit bench that drives it through reset, an MBIST run,
scan shift and capture, column 0, a late final-vector transfer and
back-to-back hand-overs, wherever the unit can see the event. The new benches
run the unit beside its release 2.0 RTL. ``make`` exports each unit's source
from commit 37c3dd6 into ``build/release_2_0/``, renames the module with the
suffix ``_release_2_0`` and adds it to the unit file list, so both versions
take the same inputs in one simulation. The search control, the
neighbor-vector row and the three engine gates of the top level have new
benches (``search_ctrl_gate``, ``nv_row_gate``, ``engine_gate``). The collar
bench gains the release 2.0 controller and collar, and the ingest bench the
release 2.0 ingest units.

The checks of the benches are named in the table below. A value that release
2.0 leaves unknown is not judged, and an address counts only with its enable.

===============  ==========================================================================
Check            Judges
===============  ==========================================================================
compare          ports and gated registers with a reset against release 2.0, every cycle
edges            each gate passes an edge exactly when release 2.0 loads the registers
                 behind it, read from the release 2.0 unit's own signals
reset edges      every gate passes every edge while the reset of its domain is asserted
shift edges      every gate passes every edge while ``scan_en`` is high
cases            results against the generated cases, which hold release 2.0's results
model            outputs against a model of the unit written in the bench
rule             gate edges against the gating rule, formed from the unit's ports or,
                 in the collar bench, from the collar's own registers
===============  ==========================================================================

After a shift the gated registers no longer match release 2.0, so the
compare stops at the first shift edge and starts again in the next reset. The
capture cycles between shifts are judged by the edges or the rule, with the
unit held where its enables are formed from registers that the shift leaves
equal in both versions.

2 Events by unit
================

The table below gives, for each unit and event, the bench and the checks
that see it. An asterisk marks a check added here. The numbers refer to the
reasons after the table.

========================  ====================  ====================  ====================  ====================  ====================  ====================
Unit                      Reset                 MBIST start and end   Scan shift and        Column 0              Late final-vector     Back-to-back
                                                                      capture                                     transfer              hand-overs
========================  ====================  ====================  ====================  ====================  ====================  ====================
correction                correction_gate:      correction_gate:      correction_gate:      correction_gate:      correction_gate:      correction_gate:
                          reset edges, rule,    rule in the hold,     shift edges, rule     rule, cases           rule, cases,          rule, cases
                          cases                 cases after it        in capture                                  latency
search_ctrl               search_ctrl_gate*:    search_ctrl_gate*:    search_ctrl_gate*:    search_ctrl_gate*:    search_ctrl_gate*:    search_ctrl_gate*:
                          compare, edges,       compare, edges        shift edges, edges    compare, edges        compare, edges        compare, edges
                          reset edges                                 in capture
nv_row                    nv_row_gate*:         nv_row_gate*:         nv_row_gate*:         nv_row_gate*:         nv_row_gate*:         nv_row_gate*:
                          compare, edges,       compare, edges        shift edges, edges    compare, edges        compare, edges        compare, edges
                          reset edges                                 in capture
mbist_collar (x14)        collar_gate: rule,    collar_gate: rule,    collar_gate: shift    n/a (1)               n/a (1)               n/a (1)
                          reset edges,          open collar,          edges, rule in
                          compare*              compare*              capture
mbist_ctrl                collar_gate*:         collar_gate*:         collar_gate*: shift   n/a (1)               n/a (1)               n/a (1)
                          compare, reset        compare, rule         edges, rule in
                          edges                                       capture
tracker                   tracker_gate:         tracker_gate:         tracker_gate: shift   n/a (2)               tracker_gate:         tracker_gate:
                          model, reset edges    model, rule (3)       edges, rule in                              model, rule (3)       model, rule
                                                                      capture
sad_lane                  n/a (4)               sad_lane: model (3)   sad_lane: sums move   n/a (2)               sad_lane: model (3)   sad_lane: model
                                                                      in shift, model in
                                                                      capture
cur_ingest                stream_ingest:        stream_ingest:        stream_ingest:        n/a (5)               stream_ingest:        stream_ingest:
                          model, compare*,      model, compare*,      counters move in                            model, compare*,      model, compare*,
                          reset edges*          edges*                shift, shift edges*                         edges*                edges*
ref_ingest                stream_ingest:        stream_ingest:        stream_ingest:        stream_ingest*:       stream_ingest:        stream_ingest:
                          model, compare*,      model, compare*,      counters move in      model, compare,       model, compare*,      model, compare*,
                          reset edges*          edges*                shift, shift edges*   edges                 edges*                edges*
engine gates (leros_ime)  engine_gate*: reset   engine_gate*: rule    engine_gate*: shift   engine_gate*: rule,   engine_gate*: rule,   engine_gate*: rule,
                          edges, cases          through the run,      edges, rule in        cases (6)             cases                 cases
                                                cases after it        capture
========================  ====================  ====================  ====================  ====================  ====================  ====================

The cells marked n/a have the following reasons.

1. The collars and the MBIST controller see only the MBIST request, the
   engine-idle flag, the broadcast and the macros. Positions, final vectors
   and hand-overs never reach them, and a run starts only with the engine
   idle.
2. The tracker and the lanes receive no macroblock position.
3. The tracker and the lanes see an MBIST run or a waiting hand-over only as
   the engine enable held low. Their benches hold it low for 20 to 100
   cycles (tracker) and up to 50 cycles (lane) with new data at the inputs,
   not for the length of a run. ``engine_gate`` holds the engine gates
   through a whole run.
4. The lane has no reset and its gates have no reset term. Its sums count
   only from the combine strobes of a search.
5. The queue is indexed by macroblock number, so a row change moves
   ``search_mb`` by one like any other hand-over.
6. Macroblock 3 of the small case starts the second row. The engine enable
   does not depend on the position, so the cell shows only that nothing
   changes there.

The correction unit bench (``correction``) also covers reset, column 0 and
transfers before and after ``fv_wanted`` with results, and
``infra_clock_reset`` checks the gate wrapper's enable and test enable. The
fourteen collars run without gate checks in ``infra_tap_mbist`` and in the
top-level bench's MBIST run.

3 Runs
======

``make unit`` ran in the four-state simulator with seed 1, nineteen runs in
18 s, every one a pass. The new benches reported::

    search_ctrl_gate: 41 hand-overs, 44 starts, 13 frame starts, 21 in column 0 (8 below the first row)
    36 back-to-back, 5 hand-overs after 40 or more waiting cycles, 305 cycles waiting for final vectors
    404 held cycles with the memories ready, resets in idle 1, issue 1, drain 1, load 1
    nv_row_gate: 65864 loads, 65689 back-to-back, 60 cycles with two pending, 65656 loads in column 0
    65647 row-end transfers, 30 late transfers, 1942 cycles with the slots full, 263 offers in the hold
    4 resets in flight, 1 carries, mb_count 0001003c
    engine_gate: 30866 edges checked, 34 in reset, 12 in scan shift, 4 in capture, 5131 in the MBIST run
    23730 edges with a search in flight, longest hand-over wait 575 cycles, 1 back-to-back

Each bench ends by failing if one of its events was never reached, and if a
gate never opened outside reset and scan. The search control bench also
passed with seeds 2 to 12, and the nv_row, engine and collar benches with
seeds 2 to 8. The locked bench
(``make bench``) passed all eleven runs with ``cycles_per_mb`` 979 and
``correction_latency`` 14, as before.

4 Bad inputs
============

``make unit-bad-inputs`` applies each patch in ``tests/cases/BENCH/`` to a
copy of the sources, runs that unit bench on the copy and fails unless the
bench fails with a line of its own. Before this change the patches were
applied by hand as their headers describe. All 21 failed as they must, 17 of
them new, with the first failure lines in the table below.

======================================================  ============================================================================
Bench and patch                                         First failure line
======================================================  ============================================================================
search_ctrl_gate ``config_on_every_start``              ``config gate passed the edge, release 2.0 holds``, then
                                                        ``lambda 77, release 2.0 9``
search_ctrl_gate ``ending_without_test_enable``         ``gates closed in scan shift: 1110111``
search_ctrl_gate ``group_closed_in_reset``              ``gates closed in reset: 1111101``
nv_row_gate ``head_without_load``                       ``pending head gate closed, release 2.0 loads``, then
                                                        ``pending head 0, release 2.0 2``
nv_row_gate ``count_high_without_test_enable``          ``gates closed in scan shift: 01111``
nv_row_gate ``fv_count_closed_in_reset``                ``gates closed in reset: 11011``
engine_gate ``lane_open_while_loading``                 ``lane gate passed the edge, release 2.0 closes (search in flight 0, MBIST run 0)``
engine_gate ``tracker_without_test_enable``             ``engine gates closed in scan shift: 011``
engine_gate ``window_closed_in_reset``                  ``engine gates closed in reset: 110``
engine_gate ``window_open_in_reset_only``               ``window gate closed, release 2.0 passes``, and ``24 results differ from the case``
collar_gate ``sequence_without_drain``                  ``sequence port 1 element 0 second 0 count 00, release 2.0 0 0 0 00``
collar_gate ``sequence_without_test_enable``            ``sequence gate passed 0 edges in scan shift``
collar_gate ``sequence_closed_in_reset``                ``sequence gate passed 0 edges in reset``
collar_gate ``enable_from_run`` (kept)                  ``macro 0 BIST pins differ from the open collar``, and now also
                                                        ``macro 0 BIST pins differ from release 2.0``
correction_gate ``enable_always_open`` (kept)           ``work gates 111, expected closed (load_valid 0, held 0)``
correction_gate ``enable_on_final_vectors`` (kept)      ``work gates 000, expected open (load_valid 1, held 0)``
tracker_gate ``no_engine_enable`` (kept)                ``partition 0 rank 0 holds raw 0012 vector 3f4 cost 00015, model 003d 05d 00043``
stream_ingest ``mb_count_every_beat``                   ``macroblock count gate passed the edge, release 2.0 holds``, then
                                                        ``mb_written 1, release 2.0 0``
stream_ingest ``frame_mark_every_beat``                 ``current frame mark gate passed the edge, release 2.0 holds``
stream_ingest ``frame_mark_without_test_enable``        ``gates closed in scan shift: 0111``
stream_ingest ``strip_count_closed_in_reset``           ``gates closed in reset: 1011``
======================================================  ============================================================================

5 Findings
==========

No port or gated register with a reset differs from release 2.0 in any run.
Registers without a reset behind a gate that opens in reset load in reset,
where release 2.0 held them: the search control's group-end and neighbor
registers, the pending positions of nv_row, the frame marks of both ingest
units and the collars' read register. Each is written again before it is
read, so the compare judges them only where they are read. The collars'
``write_q`` now resets to 1. Release 2.0 reset it to 0 and loaded 1 two
edges later, so the BIST write and read enables differ for two cycles after
each reset while ``BIST_EN`` is low. The collar compare starts three cycles
after a reset for that reason.

The correction as built never loads in the cycle of its result handshake,
because ``load_ready`` rises at that edge. Every load therefore meets
``result_taken_q`` and goes to the head, and at the top level the gate of
nv_row's second pending entry never opens outside reset and scan. The nv_row
bench loads in the result cycle to reach it (60 cycles with two pending).

The ``~mbist_run`` term of the engine enable cannot be exercised. An MBIST
start is accepted only with the search idle, and the hold keeps it idle
until the core reset, so ``pipeline_busy`` is low through every run. With
the term dropped, all nineteen unit runs still passed. The locked bench was
not run on that copy.

The ingest bench's own frame-mark checks and the release 2.0 compare do not
see a frame-mark gate that opens on every beat (``0 port values differ from
release 2.0``). Only the edges check catches it. The bench's check of the
full queue boundary depends on the seed: unchanged, it fails at seeds 5, 7
and 8 with ``full boundary reached 0 times with ready low``, and with the new
steps at seed 2. Seed 1 passes both, and the check was left as it was.

The collar bench forms its rule from the collar's own ``run_q`` and
``check_1_q``, so that rule compares the gates with the implementation. The
release 2.0 collar beside it now judges the pins and the result
independently.

6 Not covered and not run
=========================

The unit benches ran in the four-state simulator only, not in Verilator. The
RTL has no scan multiplexers, so a shift is seen only as every gate passing
every edge. The shift through the chains belongs to the netlist scan check,
which was not run. The carry into the upper half of ``mb_count`` is reached
once, after 65,536 results. The correction bench still compares with the
generated cases rather than with the release 2.0 RTL. ``make
unit-bad-inputs`` is not a CI step (its 21 runs take 35 s). The gate-enable
mutants, synthesis, netlist simulation and sign-off were not run.
