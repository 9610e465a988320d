.. ============================================================================
.. review_cases.rst
.. Bench checks of review cases S3 to S5
.. ============================================================================

=================================
Checks of Review Cases S3 to S5
=================================

1. Cases and checks
===================

Review cases S3 to S5 of the Leros-IME Design Review were worked through the
frozen RTL (commit 9fc1364, unchanged at commit 3992af5). None of them fails
on it, so the RTL is unchanged. Each case got a check in an existing bench
run, and each check was shown to fail on a copy of the RTL with the fault that
it guards against.

S3 is checked in the frames run. Frame 0 (2 by 2, lambda 4) is followed by
frame 1 (5 by 1, lambda 255). Right after the first result of frame 0 the
run writes frame 1's FRAME and LAMBDA and leaves CTRL.enable at 1. Transfer 2,
which corrects macroblock 3, the last of frame 0, is held 200 cycles after
result 2. Frame 1's first search starts as soon as macroblock 3 is loaded, so
it has copied the new values long before transfer 2 is taken. The run fails
unless the current stream had sent macroblock 4 and the reference stream the
first three strips of frame 1 by then. Every result is compared with the
model, which costs frame 0 at lambda 4, and the row-end transfer 3, offered
after frame 1's first result, must be taken within four cycles.

S4 is checked in the core_reset run. Before the reset the run sends the case
workload (8 by 2) and resets the core 300 cycles after the fourth result, when
three final-vector transfers have been taken. During the reset it loads the
case small (3 by 2) and writes its FRAME. After the release transfer 0 is
offered at once and must wait for result 0, the first row must come out right
and so must every later result. The neighbour-vector row and the queue still
hold the data of workload, so a search that reads an entry from before the
reset gives a wrong result, and a core that keeps its final-vector count runs
ahead of the new transfers.

S5 is checked in the tap_mbist run, which sends the case small twice. The
first frame runs alone, with enable cleared after its first result. Then the
first macroblock and the first three strips of the second frame are taken,
both sources go on offering the rest with gaps of 1 to 20 cycles, and the
MBIST is requested with a stuck-at bit in macro 9. From the fourth ``clk``
edge after the request leaves Update-DR until the core reset, a high
``cur_tready``, ``ref_tready``, ``fv_ready`` or ``res_valid`` fails the run,
and so does a change of either source's beat count. Enable is set again during
the hold. After the core reset the frame is sent once more and all six results
must match. A probe of the hold flag in a copy of the testbench showed the
readies falling on the third ``clk`` edge.

2. Patched copies
=================

Each copy changes one point of the RTL and was built outside the repository.
The new checks and the testbench of commit 3992af5 were both run on each copy.
The results are given in the table below, with fail meaning that the run ended
in BENCH FAIL.

==============  ===============================================  ==================  ==================
Copy            Fault                                            Testbench 3992af5   New testbench
==============  ===============================================  ==================  ==================
s3_lambda       correction takes lambda from the register file   frames pass,        frames fail,
                at the load                                      lite_reset fail     lite_reset fail
s3_lambda_live  correction reads the core's lambda copy at the   frames pass,        frames fail,
                recost instead of keeping its own                lite_reset pass     lite_reset pass
s3_width        row end judged by the register file's width at   frames pass,        frames fail,
                the load                                         lite_reset fail     lite_reset fail
s4_fv_count     final-vector count not cleared by the core       core_reset pass,    core_reset fail,
                reset                                            tap_mbist fail,     tap_mbist fail,
                                                                 lite_reset fail     lite_reset fail
s5_run_hold     stream readies held only while the MBIST runs    tap_mbist fail      tap_mbist fail
s5_engine_run   search start and result port held only while     tap_mbist pass      tap_mbist fail
                the MBIST runs
==============  ===============================================  ==================  ==================

The committed testbench already caught four of the six faults: s3_lambda and
s3_width through the register-file reset of lite_reset, s4_fv_count through
the core resets of tap_mbist and lite_reset, and s5_run_hold in tap_mbist.
Only the new checks catch s3_lambda_live and s5_engine_run, because no other
run corrects a macroblock after the next frame's copy was taken, or has a
frame waiting in the memories when the MBIST starts.

3. Log lines
============

The frames run on the design ends as follows.

::

    frame 0 to 1: transfer 2 taken after 19 macroblocks and 21 strips, row-end transfer 3 after 0 cycles
    run frames: 22 results, 26449 cycles, 6 lanes
    BENCH PASS

On s3_lambda_live only the last macroblock of frame 0 is wrong, recosted at
lambda 255.

::

    BENCH FAIL checker: result 3 mismatch
      got      mode 1 v0 (-16,-20) v1 (-16,-20) v2 (0,-16) v3 (0,-16) cost 15091 mb (1,1)
      expected mode 1 v0 (-16,-20) v1 (-16,-20) v2 (0,-16) v3 (0,-16) cost 533 mb (1,1) at 31178000

On s3_lambda results 1 to 3 fail alike, because the registers hold the new
lambda from the early write on. On s3_width the frame stalls.

::

    BENCH FAIL watchdog: no progress for 20000 cycles at 167674000

The core_reset run on the design ends as follows.

::

    first row after the core reset: 3 results right
    run core_reset: 6 results, 10617 cycles, 6 lanes
    BENCH PASS

On s4_fv_count the first row is right, and the first search of the second
row never starts, because the count left from before the reset is ahead of
the macroblock number.

::

    first row after the core reset: 3 results right
    BENCH FAIL watchdog: no progress for 20000 cycles at 207266000

The tap_mbist run on the design ends as follows.

::

    MBIST status 000000005a0000000000000000000803 after 4 polls
    MBIST hold: beats offered in 6217 cycles (current) and 6218 (reference), 0 and 0 taken
    run tap_mbist: 6 results, 18777 cycles, 6 lanes
    BENCH PASS

On s5_run_hold the streams open again when the run ends.

::

    BENCH FAIL cur: tready high at 86685000 while the core must refuse transfers
    BENCH FAIL tap_mbist: 90 current and 99 reference beats taken during the MBIST hold at 94849000

On s5_engine_run the waiting frame's search starts on the test patterns once
the run ends, and its result is offered.

::

    BENCH FAIL tap_mbist: STATUS 0x00000009 after the MBIST run, expected bits 1000 under mask 1001 at 94099000
    BENCH FAIL checker: res_valid high while the core must hold its results at 94133000
    BENCH FAIL checker: result 6 mismatch
      got      mode 0 v0 (0,0) v1 (0,0) v2 (0,0) v3 (0,0) cost 8 mb (0,0)

4. Source of the final vectors
==============================

A copy of the testbench whose final-vector source keeps its count and its
offered transfer through the core reset was run on the design in the
core_reset run. The source went on from its transfer 3, and the block took the
vectors of macroblocks 3 to 5 as transfers 0 to 2. Results 1 to 3 came out
with wrong costs. The source had counted the three transfers from before the
reset, so it stopped three transfers early and the run stalled.

::

    BENCH FAIL checker: result 1 mismatch
      got      mode 3 v0 (52,0) v1 (60,-4) v2 (-60,-16) v3 (-56,4) cost 16985 mb (1,0)
      expected mode 3 v0 (52,0) v1 (60,-4) v2 (-60,-16) v3 (-56,4) cost 16929 mb (1,0) at 49875000
    BENCH FAIL core_reset: 2 of the 3 results of the first row after the core reset are wrong at 57218000
    BENCH FAIL watchdog: no progress for 20000 cycles at 214594000

The Leros-IME Interface Specification now requires the source to be reset
with the core. The rule is kept, and no marker bit was added.

5. What was run
===============

All ten bench runs passed on the design, in the simulator of the sign-off
bench check and in the four-state simulator. The sign-off command's design,
bench, coverage and mutant checks passed on the sources, with the coverage
unchanged (98.81% of lines, 94.69% of branches) and 30 of 30 and 20 of 20
mutants caught. The changed runs were not run on the netlists, which the next
sign-off run does. The patched copies were run only in the runs named in the
table, and only in the first simulator.
