.. ============================================================================
.. frame_number.rst
.. Frame number in the result and layout revision
.. ============================================================================

==============================================
Frame Number and Layout Revision (Release 1.1)
==============================================

1. Change
=========

Release 1.1 puts the frame number of each macroblock into bits [123:116] of
its result, modulo 256 and counted from 0 after the core reset. Bits [127:124]
stay 0. PARAMS gains the layout revision in bits [23:16], which reads 1 in
release 1.1 and 0 in release 1.0. The rules are given in the Leros-IME
Interface Specification, sections 4.2, 4.3 and 5.1.

The count follows the macroblock position. ``search_ctrl`` holds an 8-bit
register ``frame_q``, cleared by the core reset, which steps on the tracker
load of the last macroblock of a frame, in the same branch that sets
``frame_first_q`` again. The correction unit loads it as ``mb_frame`` together
with ``mb_x`` and ``mb_y`` and drives the result field from it. PARAMS takes
``LAYOUT_REVISION`` from ``leros_ime_pkg``. No other RTL line changed.

The reference model writes the field, and both generators were run again.
Of the generated results, those of widths, predictors and frames changed,
because those cases hold more than one frame. The correction unit cases carry
a frame number in bits [158:151] of each context word, drawn from its own
seed so that every other field stayed as it was, and each of their files now
names its generator in a first comment line.

The testbench was changed as follows:

* The result checker compares all 128 bits and fails a result whose bits
  [127:124] are not 0. Where a case is sent more than once, the expected
  frame number goes on from the last pass.
* Every run reads PARAMS at its end, and the lite_reset run also at its
  start, and compares bits [23:16] with ``+layout_revision`` (1 by default).
* The frames run sends its case twice (frames 0 to 9).
* The core_reset run sends the case workload twice and resets the core after
  the fourth result of the second frame, so the frame count is 1 when the
  reset comes.

2. Bench on the release 1.0 RTL
===============================

The changed testbench and cases were run on the RTL of release 1.0 (commit
1af0b33), before the RTL change. Every run failed, as given in the table
below, with errors counted as the bench counts them.

============  ======  =================================================
Run           Errors  Cause
============  ======  =================================================
workload      1       layout revision 0
widths        28      layout revision 0, 27 results with frame 0
wide          1       layout revision 0
backpressure  1       layout revision 0
predictors    43      layout revision 0, 42 results with frame 0
frames        41      layout revision 0, 40 results with frame 0
strips_late   13      layout revision 0, 12 results with frame 0
core_reset    5       layout revision 0, 4 results with frame 0
lite_reset    18      layout revision 0 twice, 16 results with frame 0
tap_mbist     1       layout revision 0
============  ======  =================================================

The frames run on the release 1.0 RTL printed the following lines.

::

    BENCH FAIL checker: result 4 mismatch
      got      mode 0 v0 (24,-20) v1 (24,-20) v2 (24,-20) v3 (24,-20) cost 5883 mb (0,0) frame 0
      expected mode 0 v0 (24,-20) v1 (24,-20) v2 (24,-20) v3 (24,-20) cost 5883 mb (0,0) frame 1 at 50003000
    BENCH FAIL frames: PARAMS 0x00000a06 gives layout revision 0, expected 1 at 420784000
    BENCH FAIL frames: 41 errors

The core_reset run failed on the four results of the second frame that came
out before the reset.

::

    BENCH FAIL checker: result 16 mismatch
      got      mode 3 v0 (-32,-16) v1 (-28,-20) v2 (-4,-8) v3 (-48,-16) cost 8828 mb (0,0) frame 0
      expected mode 3 v0 (-32,-16) v1 (-28,-20) v2 (-4,-8) v3 (-48,-16) cost 8828 mb (0,0) frame 1 at 126465000
    core reset after 20 results, in frame 1

3. Bench on the release 1.1 RTL
===============================

With the RTL change all ten runs passed, in the simulator of the sign-off
bench check and in the four-state simulator. The figures are unchanged
(979 cycles per macroblock in the workload run, correction latency 14 in every
run). The runs that changed ended as follows.

::

    frame 5 to 6: transfer 24 taken after 41 macroblocks and 61 strips, row-end transfer 25 after 0 cycles
    enable held low for 1500 cycles at 8 frame changes, frame 0 to 1 among them, and no frame started
    run frames: 44 results, 56105 cycles, 6 lanes
    BENCH PASS

    core reset after 20 results, in frame 1
    first row after the core reset: 3 results right
    run core_reset: 6 results, 26281 cycles, 6 lanes
    BENCH PASS

The ten runs took 6.0 s together in the first simulator, against 5.2 s
before, because the frames and core_reset runs grew from 26,449 and 10,617
cycles to 56,105 and 26,281.

The correction unit bench passed its 2,018 cases (18 directed), and the
register file bench passed 825 checks. With ``+layout_revision=0`` the
register file bench failed on every PARAMS read, and so it did on the release
1.0 register file. The engine smoke bench passed on all six generated cases.

4. Frames run check restored
============================

The frames run checks at each frame change that no frame starts while
CTRL.enable is low for 1,500 cycles. Since review case S3 the run had taken
its first change (frame 0 to 1) for the early write of FRAME and LAMBDA
instead, with enable kept high, so that change was no longer checked. The two
checks cannot share one change. The enable check needs every result of the
old frame out before the new frame may start, and the early write needs the
new frame's search to start before the transfer that corrects the old frame's
last macroblock. The run therefore sends its case twice. Every change of the
first pass, frame 0 to 1 included, holds enable low. The early write moves to
the same change of the second pass (frame 5 to 6). The run fails unless
every change without an early write was checked, frame 0 to 1 among them.

The check was run on patched copies of the RTL, built outside the
repository. The results are given in the table below, with fail meaning that
the run ended in BENCH FAIL.

===================  ====================================  =====================  =====================
Copy                 Fault                                 Old testbench          New testbench
===================  ====================================  =====================  =====================
first_change_enable  the first frame change after the      frames pass, widths,   frames fail, widths,
                     core reset starts with enable low     predictors,            predictors,
                                                           lite_reset and         lite_reset and
                                                           tap_mbist fail         tap_mbist fail
lambda_live          correction reads the core's lambda    not run                frames fail, every
                     copy at the recost                                           other run passes
===================  ====================================  =====================  =====================

The old testbench is that of commit 1af0b33, run on a copy of the release 1.0
RTL with the same fault. The new testbench was run on a copy of the release
1.1 RTL. The frames run on first_change_enable now fails as follows.

::

    BENCH FAIL frames: frame 1 started with CTRL.enable low at 42424000

The other runs that fail on this fault did so before as well, through wrong
results or the register-file reset of lite_reset, so the frames run adds a
direct check of the rule and no new catch. lambda_live is the fault that only
the early write catches (copy s3_lambda_live of the Checks of Review Cases
S3 to S5, section 2). It still fails the frames run, now in frame 5.

::

    BENCH FAIL checker: result 25 mismatch
      got      mode 1 v0 (-16,-20) v1 (-16,-20) v2 (0,-16) v3 (0,-16) cost 15091 mb (1,1) frame 5
      expected mode 1 v0 (-16,-20) v1 (-16,-20) v2 (0,-16) v3 (0,-16) cost 533 mb (1,1) frame 5 at 252075000

Two faults of the new counter were also tried on copies of the release 1.1
RTL. A counter that keeps its value through the core reset fails the
core_reset, lite_reset and tap_mbist runs, and a counter that steps at every
row end fails all ten runs.

5. Coverage and mutants
=======================

The sign-off command's coverage and mutant checks were run alone on the
release 1.1 sources. Their figures are given in the table below against
those of the sign-off run of run 21.

==================  ============================  ============================
Figure              Run 21 (release 1.0)          Release 1.1 RTL
==================  ============================  ============================
Lines               98.81% (996 of 1,008)         98.81% (1,000 of 1,012)
Branches            94.69% (410 of 433)           94.69% (410 of 433)
Mutants, all        30 of 30 caught               30 of 30 caught
Mutants, control    20 of 20 caught               20 of 20 caught
==================  ============================  ============================

The four new lines are covered. No mutant of the draw fell in the new logic,
and none survived.

6. What was run and what was not
================================

All ten bench runs were run in both simulators on the release 1.1 RTL, and in
the first simulator on the release 1.0 RTL and on the patched copies. The
correction unit, register file and engine smoke benches were run by hand,
because no make target runs them. Of the sign-off command only the coverage
and mutant checks were run. The changed runs were not run on a netlist, and
no synthesis, layout or equivalence run was made for this change.

The top-level bench reaches frame numbers up to 9, so bits 4 to 7 of
``frame_q`` are never set there and the wrap from 255 to 0 is not seen. A
stuck bit in them would survive the top-level bench. The correction unit
bench drives ``load_frame`` with values from 0 to 255 and checks the result
field for each.

7. Frame number wrap run
========================

The frame_wrap run carries the frame number through bits 4 to 7 of
``frame_q`` and through the wrap from 255 to 0, which no other top-level run
reaches. Its case holds one frame of one macroblock (FRAME 0x0000, lambda 4),
the smallest frame that the FRAME register can describe. Such a frame
needs 32 current beats and three strips (192 reference beats), and the
left strip of the search moves by 3 from frame to frame. Because 3 and 16
have no common factor, the search window starts in every slot of the band
during the run, those that wrap across the band end included. The only
macroblock sits in column 0, so no result is corrected and none waits for
final vectors.

The case is sent 258 times back to back with CTRL.enable held at 1, so the
results carry frame numbers 0 to 255, then 0 and 1. The generator runs the
reference model over the whole run and writes its 258 results to
``res_passes.hex`` beside the case files, and the checker compares every
result in all 128 bits with that file. The frame field is therefore taken
from the model's count and not from the checker's pass rule. At the end the
run also fails unless the field reached 255, wrapped exactly once and ended
at 1, so that an expectation file cut short cannot pass.

The length of the run is given in the table below. The first simulator was
run through ``make bench-frame_wrap`` and the four-state simulator through
its own target of the same run in ``tools/sim.mk``, both on the release 1.1
RTL.

===============================  ==================================
Figure                           Value
===============================  ==================================
Frames and results               258
Simulated cycles                 252,837 (980 per frame)
Wall time, first simulator       2.6 s (3.4 s in a run on its own)
Wall time, four-state simulator  6.0 s, compile included
===============================  ==================================

About 979 cycles of every frame are its search, so a shorter run would need
fewer frames. The run is the longest of the eleven. It raises the simulated
cycles of all runs from 429,105 to 681,942. In the first simulator the eleven
runs of ``make bench`` took 7.8 s, of which the ten earlier runs took 5.2 s.
The gate-level runs of sign-off repeat every run, so their time grows by
about the same share.

The run ended as follows.

::

    case frame_wrap: 1 frames, 1 macroblocks, 3 strips
    frame field reached 255, wrapped once and ended at 1 after 258 frames
    run frame_wrap: 258 results, 252837 cycles, 6 lanes
    BENCH PASS

All eleven runs were then run through ``make bench`` on the release 1.1 RTL
and passed, with 979 cycles per macroblock in the workload run and a
correction latency of 14 in every run that corrects.

7.1 Patched copies
------------------

Four faults of ``frame_q`` were patched into copies of ``search_ctrl.sv``
outside the repository, and all eleven runs were made on each in the first
simulator. A stuck bit was applied both to the register output and to the
value that the counter steps from. The results are given in the table below.

===========  ================================  ===================  ============================
Copy         Fault                             Other ten runs       frame_wrap
===========  ================================  ===================  ============================
bit7_stuck0  ``frame_q[7]`` stuck at 0         all pass             fail, 129 errors from
                                                                    result 128
bit4_stuck0  ``frame_q[4]`` stuck at 0         all pass             fail, 241 errors from
                                                                    result 16
bit4_stuck1  ``frame_q[4]`` stuck at 1         all fail             fail, 243 errors from
                                                                    result 0
saturate     the count holds at 255 instead    all pass             fail, 3 errors at
             of wrapping to 0                                       result 256
===========  ================================  ===================  ============================

A bit stuck at 1 shows from frame 0 on, so every run already caught
bit4_stuck1. The other three copies pass every earlier run and fail only
frame_wrap. Their first failing lines follow.

::

    bit7_stuck0
    BENCH FAIL checker: result 128 mismatch
      got      mode 3 v0 (-28,0) v1 (-4,8) v2 (-36,-12) v3 (-4,8) cost 8847 mb (0,0) frame 0
      expected mode 3 v0 (-28,0) v1 (-4,8) v2 (-36,-12) v3 (-4,8) cost 8847 mb (0,0) frame 128 at 948825000

    bit4_stuck0
    BENCH FAIL checker: result 16 mismatch
      got      mode 3 v0 (-28,0) v1 (-4,8) v2 (-36,-12) v3 (-4,8) cost 8847 mb (0,0) frame 0
      expected mode 3 v0 (-28,0) v1 (-4,8) v2 (-36,-12) v3 (-4,8) cost 8847 mb (0,0) frame 16 at 126465000

    bit4_stuck1
    BENCH FAIL checker: result 0 mismatch
      got      mode 3 v0 (-28,0) v1 (-4,8) v2 (-36,-12) v3 (-4,8) cost 8847 mb (0,0) frame 16
      expected mode 3 v0 (-28,0) v1 (-4,8) v2 (-36,-12) v3 (-4,8) cost 8847 mb (0,0) frame 0 at 8985000

    saturate
    BENCH FAIL checker: result 256 mismatch
      got      mode 3 v0 (-28,0) v1 (-4,8) v2 (-36,-12) v3 (-4,8) cost 8847 mb (0,0) frame 255
      expected mode 3 v0 (-28,0) v1 (-4,8) v2 (-36,-12) v3 (-4,8) cost 8847 mb (0,0) frame 0 at 1888665000
    BENCH FAIL frame_wrap: frame field reached 255, wrapped 0 times and ended at 255 at 1896244000

The end-of-run check of the field also failed on all four copies, for
example with ``frame field reached 127, wrapped 2 times and ended at 1`` on
bit7_stuck0.

7.2 What was run and what was not
---------------------------------

The patched copies were run in the first simulator only. The four-state
simulator ran frame_wrap on the release 1.1 RTL alone. The run was not made
on a netlist, and the sign-off command, with its gate-level, coverage and
mutant checks, was not run for it. ``make cases`` was run and every
committed case, frame_wrap included, equals what the generators write. A
fault in ``mb_frame`` of the correction unit was not tried at the top level,
where the correction unit bench already drives every value of the field.
