.. ============================================================================
.. port_slack_releases.rst
.. Port slack of releases 2.0, 2.1 and 2.2 by one method
.. ============================================================================

=================================
Port Slack of Releases 2.0 to 2.2
=================================

1 Method
========

The port slack of releases 2.0 and 2.1 had been read from sign-off's path
table, which keeps the worst path at each end, and was given as one figure
a group at the slow corner in func. Every figure below comes from one
script, ``make port-slack``, run on each release's final layout.

The script takes a flow folder and the sign-off output folder of the same
layout. It first checks that the flow's final DEF is the one whose sha256
the sign-off report lists, that the parasitics check passed, and that every
SPEF and timing table is there. Each mode and corner is then timed in a
session of sign-off's own timer (``scripts/port_slack.tcl``) as sign-off
sets it up: the same libraries, sign-off's export of the layout and its
SPEF of the corner, then the mode's constraints with the tree taken as
built, propagated clocks, on-chip variation, recovery, removal and gating
checks, and the SPEF read again. The ports are those of the budget rows of
the port constraints, as the hand-off views group them, and every pattern
of a row must match a port. Each port's worst path is taken from it (an
input) or to it (an output), over every path group. A group's figure is the
worst of its ports, input and output apart. Setup counts every check of
the late paths (setup, recovery, output setup) and hold every check of the
early paths (hold, removal, output hold).

The figures are held to sign-off's own table of the same run. An output is
an end of its own, so its figures must equal sign-off's rows. An input's
worst path must be no better than sign-off's worst path from that input,
and no worse than sign-off's worst at the end where it arrives. The limit
is 0.5 ps. A group row with negative slack fails the target.

``make port-slack-fail`` on run 48's output saw the script fail on each of
its bad inputs, as these lines show::

    port_slack_no_spef: fails as it must: port_slack: FAIL missing 1 of sign-off's files, first build/checks/fail/port_slack/no_spef/parasitics/slow_1p08V_125C.spef
    port_slack_no_spef_session: fails as it must: port_slack: FAIL no file build/checks/fail/port_slack/no_spef/parasitics/slow_1p08V_125C.spef
    port_slack_other_layout: fails as it must: port_slack: FAIL tests/cases/port_slack/other_layout/6_final.def (sha256 6e1974a6018f) is not the layout that build/signoff/r48 judged (build/flow48/6_final.def 491b9ee382ec)
    port_slack_empty_pattern: fails as it must: port_slack: FAIL the budget row {res_* result_*} of func: result_* matches no port
    port_slack_no_derate: fails as it must: port_slack: FAIL func slow_1p08V_125C axil_arready max: 4.835159 ns, sign-off 4.712277 ns

Without the derates, 743 port figures of func at the slow corner left
sign-off's table.

2 Runs
======

The layouts and sign-off outputs that were timed are listed in the table
below. Release 2.0 has no layout on this machine, so commit 37c3dd6 was
cloned into a folder of its own and built with ``make gds`` from an empty
build folder (19 min at four threads). Its final DEF equals run 44's
(sha256 ``948b65ea...``). In that clone ``signoff run
signoff/leros_ime.toml --only parasitics,slack`` gave SIGNOFF PARTIAL with
both checks passed in 190 s, and setup +0.209 ns and hold +0.110 ns, the
figures of release 2.0. Run 49 is the layout of release 2.2 as it stood,
with its whole sign-off run, which failed the record check alone. The
constraints are the same files in all three commits, and each release was
timed with its own copy.

===========  ===========  ================  ===========================  ==========  ==============
Release      Commit       Layout            Sign-off output              Time        Figures agreed
===========  ===========  ================  ===========================  ==========  ==============
2.0          37c3dd6      release build     ``--only parasitics,slack``  3 min 3 s   7,446
2.1          8cfc4c2      run 48            run 48's                     3 min 18 s  7,506
2.2          main         run 49            run 49's                     3 min 25 s  7,494
===========  ===========  ================  ===========================  ==========  ==============

Each target ended with a line like this one (release 2.1)::

    port_slack: PASS 102 group rows met, 7506 port figures agree with sign-off's table

3 Figures
=========

The groups follow each mode's budget rows, so in shift the final vectors
and the results are one group, the scan ports share theirs with ``rst_n``,
and AXI4-Lite holds ``axil_aclk`` and ``axil_aresetn``. The figures of func
are given in the table below, in ns, for releases 2.0, 2.1 and 2.2.

======================  ====  ======  =========  =========  =========  =========  =========  =========
Group                   Dir   Corner  Setup 2.0  Setup 2.1  Setup 2.2  Hold 2.0   Hold 2.1   Hold 2.2
======================  ====  ======  =========  =========  =========  =========  =========  =========
streams                 in    slow    +1.406     +0.857     +0.973     +0.574     +0.720     +0.833
streams                 in    typ     +2.056     +1.675     +1.784     +0.339     +0.451     +0.493
streams                 in    fast    +2.415     +2.134     +2.205     +0.216     +0.281     +0.304
streams                 out   slow    +0.838     +0.390     +0.461     +1.486     +1.560     +1.671
streams                 out   typ     +1.708     +1.498     +1.471     +0.844     +0.858     +0.959
streams                 out   fast    +2.197     +2.097     +2.043     +0.497     +0.508     +0.582
final vectors           in    slow    +0.853     +0.548     +0.715     +0.647     +0.706     +0.775
final vectors           in    typ     +1.840     +1.632     +1.724     +0.373     +0.404     +0.457
final vectors           in    fast    +2.392     +2.251     +2.302     +0.212     +0.237     +0.282
final vectors           out   slow    +2.060     +1.677     +2.181     +1.490     +1.374     +0.940
final vectors           out   typ     +3.084     +2.850     +3.115     +0.855     +0.759     +0.520
final vectors           out   fast    +3.647     +3.515     +3.650     +0.515     +0.443     +0.298
results                 in    slow    +1.259     +1.594     +1.347     +0.720     +0.748     +0.795
results                 in    typ     +2.133     +2.314     +2.151     +0.414     +0.431     +0.481
results                 in    fast    +2.603     +2.708     +2.597     +0.244     +0.257     +0.303
results                 out   slow    +1.394     +1.336     +1.716     +1.329     +0.549     +0.543
results                 out   typ     +2.222     +2.208     +2.446     +0.751     +0.312     +0.292
results                 out   fast    +2.666     +2.700     +2.852     +0.450     +0.183     +0.152
AXI4-Lite               in    slow    +0.552     +1.712     +1.926     +0.692     +1.067     +0.870
AXI4-Lite               in    typ     +2.490     +3.203     +3.316     +0.398     +0.648     +0.521
AXI4-Lite               in    fast    +3.579     +4.035     +4.093     +0.238     +0.418     +0.334
AXI4-Lite               out   slow    +3.741     +4.546     +4.596     +1.371     +0.490     +0.521
AXI4-Lite               out   typ     +4.446     +4.975     +4.988     +0.840     +0.278     +0.292
AXI4-Lite               out   fast    +4.835     +5.222     +5.209     +0.534     +0.151     +0.161
scan                    in    slow    +1.110     +1.188     +1.214     +0.589     +0.756     +0.760
scan                    in    typ     +1.913     +1.923     +1.963     +0.341     +0.447     +0.453
scan                    in    fast    +2.357     +2.345     +2.395     +0.201     +0.263     +0.282
scan                    out   slow    +0.887     +1.133     +1.488     +1.352     +0.841     +0.627
scan                    out   typ     +1.822     +1.919     +2.122     +0.763     +0.456     +0.352
scan                    out   fast    +2.306     +2.350     +2.472     +0.465     +0.258     +0.202
TAP                     in    slow    +13.549    +12.439    +12.482    +0.719     +1.120     +0.759
TAP                     in    typ     +14.022    +13.370    +13.319    +0.393     +0.623     +0.427
TAP                     in    fast    +14.264    +13.864    +13.764    +0.225     +0.359     +0.254
TAP                     out   slow    +13.006    +13.225    +13.009    +26.364    +26.193    +26.370
TAP                     out   typ     +13.718    +13.842    +13.722    +25.763    +25.673    +25.765
TAP                     out   fast    +14.134    +14.198    +14.120    +25.452    +25.404    +25.468
======================  ====  ======  =========  =========  =========  =========  =========  =========

The figures of mbist are given in the table below.

======================  ====  ======  =========  =========  =========  =========  =========  =========
Group                   Dir   Corner  Setup 2.0  Setup 2.1  Setup 2.2  Hold 2.0   Hold 2.1   Hold 2.2
======================  ====  ======  =========  =========  =========  =========  =========  =========
streams                 in    slow    +1.362     +0.846     +0.953     +0.614     +0.730     +0.851
streams                 in    typ     +2.032     +1.668     +1.771     +0.361     +0.458     +0.505
streams                 in    fast    +2.400     +2.130     +2.194     +0.229     +0.285     +0.314
streams                 out   slow    +0.882     +0.401     +0.481     +1.446     +1.551     +1.653
streams                 out   typ     +1.732     +1.506     +1.484     +0.822     +0.852     +0.947
streams                 out   fast    +2.212     +2.101     +2.054     +0.484     +0.503     +0.572
final vectors           in    slow    +0.809     +0.537     +0.695     +0.686     +0.716     +0.793
final vectors           in    typ     +1.816     +1.625     +1.711     +0.395     +0.411     +0.469
final vectors           in    fast    +2.377     +2.246     +2.291     +0.225     +0.242     +0.292
final vectors           out   slow    +2.104     +1.688     +2.201     +1.451     +1.364     +0.922
final vectors           out   typ     +3.109     +2.858     +3.128     +0.833     +0.753     +0.508
final vectors           out   fast    +3.662     +3.520     +3.661     +0.501     +0.439     +0.288
results                 in    slow    +1.215     +1.583     +1.327     +0.760     +0.758     +0.814
results                 in    typ     +2.108     +2.306     +2.138     +0.436     +0.438     +0.493
results                 in    fast    +2.588     +2.704     +2.586     +0.258     +0.261     +0.312
results                 out   slow    +1.438     +1.346     +1.736     +1.289     +0.539     +0.525
results                 out   typ     +2.246     +2.215     +2.459     +0.729     +0.305     +0.280
results                 out   fast    +2.681     +2.705     +2.862     +0.436     +0.179     +0.143
AXI4-Lite               in    slow    +0.552     +1.712     +1.926     +0.692     +1.067     +0.870
AXI4-Lite               in    typ     +2.490     +3.203     +3.316     +0.398     +0.648     +0.521
AXI4-Lite               in    fast    +3.579     +4.035     +4.093     +0.238     +0.418     +0.334
AXI4-Lite               out   slow    +3.741     +4.546     +4.596     +1.371     +0.490     +0.521
AXI4-Lite               out   typ     +4.446     +4.975     +4.988     +0.840     +0.278     +0.292
AXI4-Lite               out   fast    +4.835     +5.222     +5.209     +0.534     +0.151     +0.161
scan                    in    slow    +1.257     +1.178     +1.194     +0.879     +0.766     +0.779
scan                    in    typ     +2.019     +1.916     +1.949     +0.496     +0.454     +0.465
scan                    in    fast    +2.399     +2.341     +2.385     +0.258     +0.267     +0.292
scan                    out   slow    +0.931     +1.144     +1.508     +1.313     +0.832     +0.609
scan                    out   typ     +1.846     +1.927     +2.136     +0.741     +0.449     +0.340
scan                    out   fast    +2.321     +2.354     +2.483     +0.451     +0.254     +0.192
TAP                     in    slow    +13.549    +12.439    +12.482    +0.719     +1.120     +0.759
TAP                     in    typ     +14.022    +13.370    +13.319    +0.393     +0.623     +0.427
TAP                     in    fast    +14.264    +13.864    +13.764    +0.225     +0.359     +0.254
TAP                     out   slow    +13.006    +13.225    +13.009    +26.364    +26.193    +26.370
TAP                     out   typ     +13.718    +13.842    +13.722    +25.763    +25.673    +25.765
TAP                     out   fast    +14.134    +14.198    +14.120    +25.452    +25.404    +25.468
======================  ====  ======  =========  =========  =========  =========  =========  =========

The figures of shift are given in the table below.

======================  ====  ======  =========  =========  =========  =========  =========  =========
Group                   Dir   Corner  Setup 2.0  Setup 2.1  Setup 2.2  Hold 2.0   Hold 2.1   Hold 2.2
======================  ====  ======  =========  =========  =========  =========  =========  =========
streams                 in    slow    +28.139    +27.590    +27.709    +0.574     +0.720     +0.831
streams                 in    typ     +28.790    +28.408    +28.519    +0.338     +0.451     +0.492
streams                 in    fast    +29.149    +28.868    +28.939    +0.215     +0.280     +0.303
streams                 out   slow    +27.571    +27.123    +27.192    +1.486     +1.560     +1.673
streams                 out   typ     +28.440    +28.231    +28.202    +0.844     +0.858     +0.960
streams                 out   fast    +28.929    +28.828    +28.775    +0.498     +0.509     +0.583
final vectors, results  in    slow    +27.186    +26.881    +27.050    +0.646     +0.706     +0.773
final vectors, results  in    typ     +28.174    +27.965    +28.059    +0.372     +0.404     +0.456
final vectors, results  in    fast    +28.726    +28.585    +28.636    +0.211     +0.236     +0.281
final vectors, results  out   slow    +27.293    +26.910    +27.412    +1.329     +0.549     +0.545
final vectors, results  out   typ     +28.317    +28.083    +28.346    +0.751     +0.312     +0.294
final vectors, results  out   fast    +28.879    +28.747    +28.882    +0.451     +0.184     +0.153
AXI4-Lite               in    slow    +24.019    +25.755    +25.800    +0.790     +0.624     +0.614
AXI4-Lite               in    typ     +26.199    +27.276    +27.276    +0.467     +0.371     +0.368
AXI4-Lite               in    fast    +27.438    +28.145    +28.117    +0.292     +0.229     +0.228
AXI4-Lite               out   slow    +28.399    +28.778    +28.562    +0.866     +0.592     +0.445
AXI4-Lite               out   typ     +28.937    +29.197    +29.047    +0.507     +0.329     +0.222
AXI4-Lite               out   fast    +29.229    +29.396    +29.309    +0.310     +0.193     +0.110
scan, reset             in    slow    +26.159    +25.971    +25.722    +0.589     +0.661     +0.671
scan, reset             in    typ     +27.505    +27.387    +27.169    +0.340     +0.377     +0.397
scan, reset             in    fast    +28.201    +28.147    +28.007    +0.200     +0.221     +0.254
scan, reset             out   slow    +27.554    +27.800    +28.153    +1.352     +0.841     +0.629
scan, reset             out   typ     +28.488    +28.586    +28.787    +0.763     +0.456     +0.353
scan, reset             out   fast    +28.971    +29.015    +29.137    +0.465     +0.259     +0.203
TAP                     in    slow    +8.549     +7.439     +7.482     +0.719     +1.120     +0.759
TAP                     in    typ     +9.022     +8.370     +8.319     +0.393     +0.623     +0.427
TAP                     in    fast    +9.264     +8.864     +8.764     +0.225     +0.359     +0.254
TAP                     out   slow    +8.006     +8.225     +8.009     +21.364    +21.193    +21.370
TAP                     out   typ     +8.718     +8.842     +8.722     +20.763    +20.673    +20.765
TAP                     out   fast    +9.134     +9.198     +9.120     +20.452    +20.404    +20.468
======================  ====  ======  =========  =========  =========  =========  =========  =========

Every group meets its budget in every mode and corner of the three
releases. The least setup slack at a port is that of ``cur_tready`` in func
at the slow corner, +0.390 ns in release 2.1 and +0.461 ns in release 2.2.
The least hold slack is that of ``axil_bvalid`` in shift at the fast corner
in release 2.2, +0.110 ns, which is also the block's worst hold in run 49.

4 Against the Figures Given Before
==================================

The README gives release 2.1's port slack in func at the slow corner, read
from sign-off's path table, and the Leros-IME Design Review gives release
2.0's with the figures of row T2. The script gives every one of them again
to their two decimals. The table below sets each figure as given beside the
script's, in parentheses, in ns.

==================  ===============  ===============  ===============  ===============
Figure as given     Release 2.0      Port             Release 2.1      Port
==================  ===============  ===============  ===============  ===============
streams             +0.84 (+0.838)   cur_tready       +0.39 (+0.390)   cur_tready
final vectors in    +0.85 (+0.853)   fv_valid         +0.55 (+0.548)   fv_valid
``fv_ready``        -- (+2.060)      fv_ready         +1.68 (+1.677)   fv_ready
results             +1.26 (+1.259)   res_ready        +1.34 (+1.336)   res_data[104]
AXI4-Lite in        +0.55 (+0.552)   axil_araddr[5]   -- (+1.712)      axil_arvalid
scan                +0.89 (+0.887)   scan_out[2]      +1.13 (+1.133)   scan_out[12]
==================  ===============  ===============  ===============  ===============

The methods differ in what they read, not in their figures. The path table
holds each output as an end, so it is exact there, and here the worst input
paths of each group were also the worst at their ends. The streams figure
of +0.39 ns against +0.84 ns is that of the output ``cur_tready`` in both
releases, not of the stream inputs, whose worst slack went from +1.406 ns
(``ref_tdata[24]``) to +0.857 ns (``ref_tdata[16]``). The results figure
is the input ``res_ready`` in release 2.0 and the output ``res_data[104]``
in release 2.1, because each is the worse direction of its release. Apart
by direction, the results outputs went from +1.394 to +1.336 ns and the
input from +1.259 to +1.594 ns. The record Full Passes of Release 2.0 gives
the groups of run 34 (streams in +0.841 ns), an earlier layout than run 44.

The clock reaches the launching register of ``cur_tready``
(``u_cur_ingest/ready_q``) 0.114 ns before the reference register of the
budgets in release 2.0, 0.004 ns after it in release 2.1 and 0.258 ns after
it in release 2.2. That accounts for 0.118 ns of the 0.448 ns that the
output lost from release 2.0 to 2.1, and the rest lies in its data path,
which was not traced further.

5 Release Layout
================

Run 49 was built anew as run 50, the released layout of release 2.2, with
the revision tie pairs fixed side by side (record Full Passes of Release
2.2). ``make port-slack PORT_SLACK_FLOW=build/flow50
PORT_SLACK_SIGNOFF=build/signoff/r50`` passed, with 102 group rows met and
7,494 port figures equal to sign-off's table, and ``make port-slack-join``
set it beside releases 2.0 and 2.1. The functional mode at the slow corner
is given in the table below, in ns, with release 2.2 read on run 50.

=================  ====  =========  =========  =========  =========  =========  =========
Group              Dir   Setup 2.0  Setup 2.1  Setup 2.2  Hold 2.0   Hold 2.1   Hold 2.2
=================  ====  =========  =========  =========  =========  =========  =========
streams            in    +1.406     +0.857     +1.033     +0.574     +0.720     +0.818
streams            out   +0.838     +0.390     +0.694     +1.486     +1.560     +1.235
final vectors      in    +0.853     +0.548     +0.909     +0.647     +0.706     +0.711
final vectors      out   +2.060     +1.677     +1.331     +1.490     +1.374     +1.485
results            in    +1.259     +1.594     +1.515     +0.720     +0.748     +0.736
results            out   +1.394     +1.336     +1.482     +1.329     +0.549     +0.590
AXI4-Lite          in    +0.552     +1.712     +1.156     +0.692     +1.067     +0.807
AXI4-Lite          out   +3.741     +4.546     +3.954     +1.371     +0.490     +0.974
scan               in    +1.110     +1.188     +1.196     +0.589     +0.756     +0.681
scan               out   +0.887     +1.133     +1.018     +1.352     +0.841     +0.585
TAP                in    +13.549    +12.439    +9.825     +0.719     +1.120     +0.796
TAP                out   +13.006    +13.225    +13.370    +26.364    +26.193    +26.110
=================  ====  =========  =========  =========  =========  =========  =========

6 Not Run
=========

The whole sign-off of the release 2.0 clone was not run, only its
parasitics and slack checks. Runs 49 and 50 were read as they stood in
their build folders.

The script takes the libraries from the flow settings, and the typical
macro Liberty by its name in the kit, as the timing views do. The agreement
with sign-off's table would show a library that differs from sign-off's,
but it bounds an input only by the ends it reaches, so an input whose paths
are nowhere the worst at their ends (``tdi`` hold, for one) is held by the
inequality alone. Ports with no timed path count in their group and give
no figure. In func there are 51 in every release: the unread and constant
ports that the sign-off configuration lists, and ``test_mode`` and
``scan_en`` under their case settings. Shift times those two, and mbist
leaves 55 to 65 untimed, with some ``scan_in`` ports among them.

``make port-slack-fail`` needs a sign-off output and two timing sessions
(about 1.5 min), so it is not a CI step. It was run once, on run 48's output.
