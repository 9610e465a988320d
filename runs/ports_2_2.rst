.. ============================================================================
.. ports_2_2.rst
.. Release 2.2 ports, benches and CI
.. ============================================================================

===========================================
Release 2.2 at the Ports, Benches and CI
===========================================

1 Port Comparison
=================

Release 2.2 must keep the port transfers of release 2.1 cycle for cycle in
every bench run, with PARAMS[23:16] reading 4 where release 2.1 reads 3.
``make port-compare`` now exports release 2.1 (commit 8cfc4c2) into
``build/port_compare/8cfc4c2`` and builds it and the tree with the same locked
bench and the bound port trace. Each build runs the plusargs of its own
manifest, so release 2.1 runs with ``+layout_revision=3`` and the tree with
``+layout_revision=4``. The comparison now requires every PARAMS read to show
3 in the old trace and 4 in the new one. Before, an unchanged read passed as
an equal line. Release 2.0 stays reachable with ``PORT_OLD_RELEASE=2.0
PORT_OLD_COMMIT=37c3dd6 PORT_OLD_REVISION=2``. The release 2.0 units beside
the unit gate benches had taken the port comparison's commit, so they now
name 37c3dd6 themselves.

All eleven runs were equal at the ports, with the figures of both releases
the same. The report ended::

    port_compare: allowed difference: PARAMS (0x18) bits [23:16] read 3 in release 2.1 and 4 in release 2.2, nothing else
    frame_wrap     equal 58323 transfers and 1285 samples, 1 PARAMS reads, bench pass/pass
    port_compare: PASS 11 runs equal at the ports

The counts of each run are given in the table below. They are the same
against release 2.0, where the tree also passed all eleven runs with 2 against
4 allowed.

================  =========  =======  ============
Run               Transfers  Samples  PARAMS reads
================  =========  =======  ============
``workload``      1,841      91       1
``widths``        7,691      318      1
``wide``          15,951     952      1
``backpressure``  1,839      90       1
``predictors``    5,893      332      1
``frames``        6,736      375      1
``strips_late``   2,547      94       1
``core_reset``    4,517      198      1
``lite_reset``    4,105      319      3
``tap_mbist``     1,969      189      1
``frame_wrap``    58,323     1,285    1
================  =========  =======  ============

The same traces compared with revision 3 expected in the tree failed all
eleven runs at their PARAMS read, as they must.

``make port-compare-fail`` runs the script on the small traces in
``tests/cases/port_compare/``. Each failure must end on the script's verdict
line, so a crash no longer counts as one. The cases are listed in the table
below, and all eight gave the result in the last column.

==========================  =============  ============  ==========================================
Case                        Old trace      New trace     Result
==========================  =============  ============  ==========================================
PARAMS read alone           release 2.1    release 2.2   pass
result moved by a cycle     release 2.1    moved         fails at the result, line 21
revision 5                  release 2.1    revision_5    fails at the PARAMS read, line 13
revision left at 3          release 2.1    release 2.1   fails at the PARAMS read, line 13
old trace reads 2           release 2.0    release 2.2   fails at the PARAMS read, line 13
missing trace               release 2.1    missing       fails, no trace
PARAMS read alone, 2 and 3  release 2.0    release 2.1   pass
other PARAMS bit, 2 and 3   release 2.0    params_field  fails at the PARAMS read, line 13
==========================  =============  ============  ==========================================

2 Benches
=========

The locked bench (``make bench``, SIM_JOBS=4) and the second bench (``make
extra-bench``) were run on the tree with revision 4. Their figures are given
against release 2.1's in the table below.

==========================  ===========  ===========
Figure                      Release 2.1  Release 2.2
==========================  ===========  ===========
locked bench runs passing   11 of 11     11 of 11
cycles per macroblock       979          979
correction latency          14           14
second bench runs passing   3 of 3       3 of 3
==========================  ===========  ===========

The build and the eleven runs took 1 min 47 s, ``frame_wrap`` the longest at
3.6 s. The second bench took 23 s and printed::

    clock gates: 147 bound, 24 in the lanes, 147 opened, 123 passed every edge in reset
    MBIST run 14: done 1 refused 0 fail 00000000000000 first 00 00 00 00 00 00 00 00 00 00 00 00 00 00
    case tracker: 34x2 macroblocks, lambda 16

The workload run with ``+layout_revision=3`` fails with ``PARAMS 0x00040a06
gives layout revision 4, expected 3``, so the bench reads the revision cells.

The unit bench of the register file still expected revision 3 and failed 14
PARAMS reads (``read 0x18 gave 00041008, expected 00031008``). It now takes
revision 4 and passes.

3 CI
====

``make extra-bench-fail`` is now a CI step. In the working copy its eight
patched copies failed on their own lines in 2 min 55 s. The first CI run
with it, before the own checks learned of the spare cells, failed only
``check-floorplan``, which counted the 124 spare flip-flops as scan flops on
no chain::

    FAIL  scan         8857 scan flops in 16 chains of 539 to 548
          124 scan flops are in no chain, such as spare_0_10_dff0

The floorplan check now leaves out ``spare_*`` by name. CI was then run on a
clean clone of commit 2c8ed41, as CI runs it, with an empty home folder. The
steps and their times are given in the table below.

========================  =======  ======
Step                      Result   Time
========================  =======  ======
``model``                 pass     2 s
``cases``                 pass     5 s
``unit``                  pass     11 s
``rtl-signoff``           pass     135 s
``bench-lite-clock``      pass     104 s
``ci-flow``               pass     26 s
``equivalence``           pass     8 s
``early``                 pass     35 s
``check-floorplan``       pass     14 s
``floorplan-faults``      pass     4 s
``strict-antenna-fail``   pass     5 s
``own-checks-open-fail``  pass     4 s
``trunk-detour-fault``    pass     4 s
``gate-check-fault``      pass     5 s
``unit-bad-inputs``       pass     81 s
``port-compare-fail``     pass     5 s
``gating-report-fail``    pass     4 s
``gate-mutants-fail``     pass     101 s
``random-start-fail``     pass     9 s
``extra-bench-fail``      pass     171 s
``spare-report-fail``     pass     6 s
``metal-eco-fail``        pass     10 s
========================  =======  ======

The run took 12 min 34 s in all and ended ``22 passed, 0 failed``. The unit
benches passed 20 of 20 and their bad inputs failed 23 of 23. The sign-off
groups gave 98.8% of lines and 94.1% of branches, and 90.0% and 80.0% of
mutants by the locked bench alone. The second bench's bad inputs add 171 s,
about a quarter of the run.

4 What Stays Open
=================

The benches ran in the two-state simulator only. The four-state runs, the netlist benches and the sign-off
command's checks beyond CI's groups were not run. The port comparison judges
the revision only where a run reads PARAMS, which is once in every run but
``lite_reset``. The bad inputs of the second bench are judged by their first
failure line, so a copy that failed on its revision alone would also count
as failing. The eight lines of this run each name the fault of their patch.
