.. ============================================================================
.. design_review.rst
.. Design review findings and their fixes
.. ============================================================================

=========================
Leros-IME Design Review
=========================

1 Findings
==========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding was shown with a failing case, and
every fix is part of the Leros-IME Specification. Rows S1 to S5 are later
cases of the same kind, and rows E1 to E7 are findings on the released
repository and layouts, settled in release 1.2. Rows T1 to T4 come from a
reading of the plan of the 150 MHz grade (release 2.0, Leros-IME
Specification, section 19) before any work on it, and rows U1 to U3 from a
reading of the plan of the low-power build (release 2.1, Leros-IME
Specification, section 14.3) before any work on it. Rows V1 to V8 come from
a reading of the plan of the ECO-ready base (release 2.2, Leros-IME
Specification, sections 18.3 to 18.5) before any work on it. The findings are given in
the table below, with the testbench run or run record that covers each.

=======  ====================================================  ==========  ============================================  ==============================
Finding  Failing case                                          Severity    Fix or reason                                 Covered by
=======  ====================================================  ==========  ============================================  ==============================
R1       At LANES = 6 a 64-bit rotator with lane j on bytes j  serious     The window rotates in 32-bit steps and        Tracker assertion (dx in -16
         to j + 15 computes the group at dx = -10 as dx = -16              shifts by 0 to 3 bytes, lanes with dx above   to 15) in every bench run, all
         (or -8), and the last group (dx 14 to 19) reads past              +15 are masked, and the added cells are       runs at LANES 6, 7 and 10 on
         the right strip and puts vectors outside the window               counted before LANES is picked.               cases generated for each, and
         into the tracker. LANES = 7, 9 and 10 fail alike.                                                               the trial-synthesis record.
R2       Block 2 takes C from block 1. With left BR (0,0),     serious     Five correction phases (16x16, upper 16x8,    Bench run predictors, and
         block 0 at (8,0) and lambda 4, block 2 picks (8,0)                left 8x16, block 0; lower 16x8, right 8x16,   correction_latency at most 17
         if block 1 chose (16,0) and (0,0) if it chose                     block 1; block 2; block 3; mode decision),    in every run.
         (-8,0), so blocks 1 and 2 cannot be recosted                      about 15 cycles.
         together. The lower 16x8 half depends on the upper
         one when the left neighbour is intra, and the right
         8x16 half on the left one in the first row.
R3       Clamping A between the minimum and maximum of B and   serious     Bounds per partition, component and intra-    Bench run predictors.
         C gives (0,0) in the first macroblock row, where B                flag value (full range, (X, X) or the median
         and C are unavailable and the predictor is A, so A =              bounds), with the arriving component forced
         (12,0) is costed 10 bits instead of 2. The                        to 0 when intra and then clamped.
         directional 16x8 and 8x16 rules and an intra left
         neighbour with one inter neighbour fail alike.
R4       The dx = +8 group reads 32 pixels into the strip      serious     The refill never writes a strip that the      Wrapper assertion in every
         after the right one, which the refill could write                 running search reads, port B is enabled only  bench run, and bench run
         during the search, so port A could write the word                 for macros whose bytes a lane uses, and the   strips_late.
         that port B reads in the same cycle. The macro has                SRAM wrapper flags a same-address write and
         no conflict handling.                                             read.
R5       With both resets asserted ``lite_clk`` stops. If      serious     The divider is cleared through two            Bench run lite_reset (both
         ``axil_aresetn`` is released first, its synchronizer              synchronizers on ``clk``, one per reset, and  release orders), and the unit
         on the stopped clock never releases, so the register              rises again at the third rising ``clk`` edge  bench of the clock unit.
         file stays unreachable.                                           after either is released.
R6       With ``trst_n`` released through a two-flop           serious     ``trst_n`` clears the TAP directly and its    Bench run tap_mbist.
         synchronizer the first two TCK edges after the                    release is timed against ``tck``.
         release are lost, so a host that drives TMS from the
         first edge ends in the wrong TAP state.
R7       At two macroblocks per row the first search of the    serious     A row-end transfer is accepted whenever the   Bench runs widths and wide.
         next row waits for the row-end ``fv`` transfer,                   neighbour-vector write port is free, and
         which was accepted only when a finished search was                each search waits for the highest entry it
         waiting, so the block deadlocked. At one macroblock               reads.
         per row the search read the above entry before it
         was written.
R8       A reset of the register file alone changed lambda     serious     The core copies its configuration at each     Bench run lite_reset.
         and the frame width under a running search, so one                frame start.
         frame was costed with two lambdas and the band lost
         its strip count.
R9       Sign-off allows the synthesized netlist 1.5 times     serious as  Not changed. The figure is a ceiling at       Trial-synthesis run record.
         the ``cells`` figure, so 64,000 allows 96,000 cells.  reported    twice the 32,000 estimate, because synthesis
                                                                           settings alone move the count by half, and
                                                                           the size is steered to 32,000 by LANES at
                                                                           trial synthesis.
R10      The macros' timing model gives ``*_BIST_EN`` no       minor       The mbist mode holds the MBIST controller's   Early sign-off check, mbist
         arcs, so case analysis on it changes no path.                     run flop by case analysis.                    exceptions matching paths.
R11      The macro forbids an access one cycle before and      minor       An MBIST start is accepted only with the      Wrapper assertion, and bench
         after a ``BIST_EN`` change, and a TAP start during                engine idle, and the SRAM wrapper holds the   run tap_mbist with the streams
         traffic could break that.                                         functional enables low around the change.     active at the start.
R12      The peak power counted only macro reads (42 mW). The  minor       The peak workload runs the refill and queue   EM check currents per tap and
         refill and queue writes add about 18 mW, and the                  writes, and the tap trunks and via arrays     per macro from the activity of
         east taps carry about 1.2 times the mean, about 25                are sized for at least 25 mA.                 bench run workload.
         mA each.
R13      Read as frame x, the band mapping and the strip-to-   minor       The band has its own coordinate, 16 times     Bench run wide (two rows of a
         column rule disagree by one column in row 0 and by                the strip index plus the offset.              1,280-pixel frame, random
         (2r + 1) mod 16 columns in row r.                                                                               pixels).
S1       Reference strips could be overwritten while later     serious     Strip numbering runs on across frames, and    Bench runs frames and
         searches still needed them, and the strip numbering               strip k is written only while k <= s_next +   strips_late.
         restarted at a frame change, so the band slots of                 15, with s_next the left strip of the oldest
         the next frame no longer matched the searches.                    unfinished search.
S2       The neighbour-vector row stored no intra flag, so     serious     Each entry carries the intra flag, and every  Bench run predictors.
         with the above and above-right macroblocks intra and              bound uses it.
         the left one inter at (8,0) the 16x16 predictor came
         out (0,0) instead of (8,0). The right 8x16 half
         needs the left half as A whenever its C is
         unavailable or intra, not only in the first row.
S3       Lambda and the width change from frame k to frame     serious     No RTL change. Lambda, the position and the   Bench run frames (frame 1's
         k + 1, and the transfer that corrects the last                    row-end flag go to the correction unit with   values written during frame 0,
         macroblock of frame k arrives after the first search              the tracker contents, so each macroblock is   the transfer that corrects its
         of frame k + 1 has copied the new values. A                       recosted and its own transfer taken under     last macroblock held 200
         correction that reads lambda from the register file               the copy of its own frame. The Leros-IME      cycles), and the record Checks
         or from the core's copy recosts that macroblock with              Interface Specification states this.          of Review Cases S3 to S5.
         the new lambda, and a row end judged by the new
         width leaves its row-end transfer waiting and the
         frame stalls.
S4       After a core reset the block numbers ``fv``           serious     No RTL change and no marker bit. The source   Bench run core_reset (another
         transfers from 0 again. A source of the final                     must be reset with the core, and the          case before the reset, first
         vectors that does not restart goes on with its own                Leros-IME Interface Specification says so     row checked after it), and the
         numbering, and the block takes its next transfers,                and what a source that does not restart       record Checks of Review Cases
         which carry the vectors of other macroblocks, as                  causes.                                       S3 to S5.
         transfers 0, 1 and so on. Every later correction and
         neighbour entry is then wrong, and no error is
         flagged.
S5       An MBIST start between frames, with the first         minor       No RTL change. The hold keeps the readies,    Bench run tap_mbist (MBIST
         macroblock and strips of the next frame taken and                 the search start and the result port down     between two frames, enable set
         both sources still offering beats. A hold that ended              until the core reset. The Leros-IME           during the hold), and the
         with the run would start that frame's search on the               Interface Specification gives the start as    record Checks of Review Cases
         test patterns once enable is set, and offer its                   the third or fourth ``clk`` edge after        S3 to S5.
         result.                                                           Update-DR.
E1       Release 1.1 changed ``rtl/`` under a lifted freeze    serious     The tree holds the frozen design again and    Records ECO Sources as Patches
         and rebuilt its base from the history, so a                       rebuilds run 21's DEF. The change stands as   on the Frozen Tree and Release
         checkout's RTL did not describe the layout that                   patches in ``eco/``, applied to a copy, with  1.2; CI steps eco-source and
         ``make base`` built, and the ECO had no sign-off                  its own sign-off configuration, ``[frozen]``  rtl-signoff-eco.
         configuration of its own.                                         table and goals.
E2       The ECO left seven cells of release 1.0 without a     minor       The patch stage removes every cell whose      Own check dead_cells (fails on
         load: the buffer behind the tie cell of the frame                 output reaches no register, macro or port,    release 1.1), record Cells Left
         bits and the old data path of ``rdata_q[16]``.                    and the ``[frozen]`` table lists them.        without a Load by the ECO.
E3       The rail EM bound assumed the drawn rails stiffer     serious     The rails are solved as drawn under both      Own check rail_em, record Rail
         than the IR run's network. Solved, a third of the                 macro supply models, and the ECO widens the   EM on the Solved Supply
         spans exceed their bound, and with the macro supply               strap pieces at the trunk ends to 9 um.       Network.
         ports joined a 4 um Metal5 strap by the middle south
         trunk reads 73.6% of its DC limit.
E4       The hand-off Liberty and SDC gave sign-off's slack    serious     Each corner's views are written in a session  views-check (every port group,
         only with all corners loaded. One corner at a time,               of their own with the port delays as          mode and corner within 5 ps),
         port paths differed by up to 145 ps, and the                      numbers, exception reasons as comments, in    record Hand-off Views, One
         exceptions lost their reasons.                                    sign-off's own timer.                         Corner a Time.
E5       The specification names ``sg13g2_buf_4`` at           minor       No layout change. The shift round's hold      Specification, section 14.
         ``u_lite_buf``, and the layout has a delay cell                   repair resized the cell to meet the output
         there.                                                            hold of ``axil_aclk`` in shift, and every
                                                                           mode is timed with it. The specification
                                                                           now says so.
E6       The clock rule check did not judge pin access,        minor       Pin access within 1.44 um, spacing from the   Own check clock_ndr and its
         spacing tables or via cuts.                                       LEF's table and two cuts at trunk layer       four bad inputs, record Trunk
                                                                           changes are judged.                           Rule after the ECO.
E7       A final-vector count that survived a core reset was   minor       The core_reset run holds the first row's      Bench run core_reset, fails on
         caught only by the watchdog.                                      row-end transfer and needs the first result   tests/cases/core_reset/
                                                                           of row 1 meanwhile.                           fv_count_kept.patch.
T1       A register added to the correction's recost loop      serious     The loop keeps its three registers. The       Bench figure
         spaces the 8x8 blocks four cycles apart: 18 cycles,               partition select is registered at issue and   bench_max_correction_latency
         19 with an arrival register, over the 17 allowed.                 the compare tree is balanced. Only the        at most 17, the phase table of
         Its worst path kept 0.516 ns of 7.5 ns.                           arrival register may add a cycle.             section 9.2, placed and routed
                                                                                                                         slack of the loop at 6.667 ns.
T2       Stream and scan ports miss their budgets at 6.667 ns  serious     Stream inputs registered at the west pins,    Sign-off port slack per group
         with the budgets kept in ns: streams -0.49 ns, final              ``cur_tready`` and ``ref_tready`` from        and corner, bench runs
         vectors -0.15 ns, scan ports outside shift -0.08 ns,              registers a beat ahead, results registered    backpressure and workload on
         results +0.07 ns.                                                 at the east pins, scan ports outside shift    the changed ingest.
                                                                           at half the period.
T3       The grade was given about 1% of cell area. On the     serious     Headroom stated from the kept core. The       Run records of each synthesis
         kept core the scan netlist starts at 52.9%, so 53%                collars keep one read register, and the       (Trial Netlist at 6.667 ns),
         leaves about 4,300 um2. A second read register per                outline grows at 1.6:1 within the die area    floorplan check in CI, die
         MBIST collar alone takes 28,400 um2.                              goal only if the netlist does not fit.        area goal at sign-off.
T4       The worst tap draws 34.9 mA at 1.25 times peak at     serious     Each tap's trunk and TopVia1 array sized for  Own rail EM, supply EM and tap
         133 MHz and about 39 mA at 150 MHz, about 94% of the              at least 40 mA at 60% under both macro        feed checks at 1.25 times the
         limit of arrays sized for 25 mA.                                  supply models. The integration notes give     150 MHz peak, integration
                                                                           every tap's new current.                      notes, section 4.
U1       After ``rst_n`` the first macroblock is in column 0   serious     The correction's work gates open on           Every run of the locked bench
         and has no final-vector transfer. A gate opened on                ``load_valid``, stay open while the state is  on the gated RTL and the final
         that transfer never opens, so ``load_ready`` never                not idle and close the cycle after the        netlist, unit benches
         rises, the search waits for ever and the streams                  result handshake. The final-vector pin        correction_gate and
         stop. In other columns the transfer needs                         registers and ``fv_ready`` stay on the free-  nv_row_gate, the port
         ``fv_wanted``, which is set only behind the gate.                 running clock.                                comparison against release 2.0.
U2       A bank that loads on an input handshake takes its     serious     The register file's write and read data, the  Bench runs with AXI4-Lite,
         data a cycle late behind a registered enable, when                neighbour-vector row's entry, address and     final-vector and neighbour
         the port's data is no longer valid: wrong neighbour               waiting queue and the stream pin registers    cases on the gated RTL and the
         vectors in the next row, and AXI4-Lite writes that                keep their multiplexer or free clock.         final netlist; the gating
         store what ``wdata`` holds after the handshake.                                                                 report's table of ungated banks.
U3       At 130 mW the worst tap still draws about 35 to       serious     The claim leaves the plan. The power goal     Own rail EM and tap feed
         37.5 mA against 34.9 mA in release 1.2, because it                stays 130 mW, and each tap's current is       checks at 1.25 times the new
         feeds the south end of the macro columns, where                   measured again and given in the integration   peak under both macro supply
         macro power does not fall.                                        notes.                                        models, integration notes,
                                                                                                                         section 4.
V1       The flow finds clock gates by master, so a spare      serious     Every script that finds cells by master       Full pass of release 2.2
         gate with its output open stops the gate placement                leaves out spare_* by name. An unused spare   through the clock tree with
         on a gate that drives nothing, makes the clock tree               gate is no functional gate.                   the spare gates in; the gating
         stage read an output net that does not exist, and                                                               report's gate count.
         shows the gating checks an enable that is not timed.
V2       The scan chain check counts every cell with a scan    serious     The spares are made after the scan swap and   Scan chain check and shift
         data pin as a scan flop, so some 130 spare flops off              left out of the stitch by name, so they are   simulation on the final
         every chain fail it, and the chain table that the                 on no chain. The chain check leaves out       netlist of release 2.2.
         final-netlist shift simulation reads is written only              spare_* and counts them apart.
         on a pass.
V3       With spare clock pins tied off the tree, a fix that   serious     Every spare flop and spare gate has its       Metal-only ECO trial on a
         uses a spare flop adds a load to a leaf net that                  clock pin on clk before the tree is built,    scratch copy of the base, with
         already carries about 7.2 of the 8 sinks that the                 so the tree balances it. Data, scan and       the moved register's clock
         fanout limit allows, or clocks it one buffer late                 enable pins stay tied and the flops stay in   arrival and SIGNOFF PASS with
         against +0.098 ns of hold.                                        reset.                                        [frozen].
V4       A used spare or a retired cell fails the own dead-    serious     The check knows three states: unused spare,   Dead-cell check on the base
         cell check, which accepts a spare only with inputs                used spare judged as function, retired cell   and on the ECO trial, and its
         tied and outputs open, and the ECO stage of release               listed by name. The metal-only stage never    bad inputs: a spare with a
         1.2 removes unloaded cells, adds repair buffers and               removes a cell, adds a buffer, or places      connected output not listed as
         lays fill again, each of which breaks the frozen                  fill or diodes again.                         used, a retired cell not
         base layers.                                                                                                    listed.
V5       The specification measures the starting utilization   serious     The spares exist with their final names in    Starting utilization of
         on the netlist after the scan swap, so spares added               the measured netlist, 62 clusters keep the    release 2.2 in its run record
         after global placement leave it at 52.92% however                 start at most 53.4%, and the record gives     and in the floorplan check.
         many there are. A reach of 150 um by routed distance              the largest straight-line distance from a
         needs about 128 clusters, 53.8%, outside the band.                register to the nearest spare flop and
                                                                           cluster.
V6       A revision flip lands on the tie cell's pin through   minor       The ECO trial's record names the masks that   Metal-only ECO trial record.
         Via1 and Metal2, not in Metal1 alone.                             a flip changes.
V7       A metal-only fix cannot add an antenna diode.         minor       Each cluster carries two spare diodes, and    Metal-only ECO trial, sign-
                                                                           the trial's reroutes are judged by the        off's antenna check.
                                                                           antenna check.
V8       The grid could take the rows next to the macro        minor       The grid leaves out 50 um next to the halos   Capture distance report of the
         halos, where the capture registers must sit within                and fixes every cluster before the            detailed placement stage;
         50 um of the macro pins, and later placements could               incremental placement.                        sign-off's placement check.
         move spares that are not fixed.
=======  ====================================================  ==========  ============================================  ==============================

The figures of rows T1 to T4 on the release 2.0 layout (run 44, sign-off and
own checks; record Full Passes of Release 2.0, section 12) are these. T1:
correction latency 14 of 17 in every bench run, and setup passes everywhere
(+0.209 ns worst in func, on a window read path, not the recost loop). T2:
the worst port slack of each group in func at the slow corner, read from
sign-off's path table, is +0.84 ns for the streams (``cur_tready``), +0.85
ns for the final vectors in, +1.26 ns for the results, +0.55 ns for
AXI4-Lite in at 13.333 ns and +0.89 ns for the scan ports. T3: the scan
netlist starts at 53.13% of the kept core, and the die stays 4,455,265 um2.
T4: the worst tap draws 39.9 mA at 1.25 times peak, its trunk runs at 44.4%
of the limit and the TopVia1 arrays at up to 28.2% on the solved network
(57.0% on the IR run's rows, two-cut pieces).

The figures of rows U1 to U3 on the release 2.1 layout (run 48, sign-off and
own checks; record Full Passes of Release 2.1) are these. U1: every run of
the locked bench passes on the gated RTL and on the final netlist, with
correction latency 14 and 979 cycles per macroblock, and the port transfers
of all 11 runs equal release 2.0's cycle for cycle; the correction's work
gates are closed on 98.2% of the workload's cycles. U2: the register file's
write and read data, the neighbour-vector row's entry, address and waiting
queue and the stream pin registers stay on their multiplexers or the free
clock, as the gating report's table lists. U3: at 105.6 mW the worst tap
draws 31.5 mA at 1.25 times peak, against 39.9 mA in release 2.0, and every
tap's current is in the Leros-IME Integration Notes, section 4.

The figures of rows V1 to V8 on the release 2.2 layout (run 50, sign-off and
own checks; record Full Passes of Release 2.2) and on the metal-only ECO
trial on a copy of it (run 51; record Metal-only ECO Trial) are these. V1:
the gate placement, the clock tree stage and the gating checks found the 147
functional gates and none of the 16 spare gates, and the gating report
counts 147 gates before 8,035 of 8,879 registers, as in release 2.1. V2:
the scan chain check finds 8,733 flops on 16 chains with the 124 spare flops
apart, and the shift simulation of the final netlist passes through every
chain. V3: the moved register's spare flop is clocked through the spare gate
0.121 ns after the old flop at the slow corner (0.055 ns at the fast), its
scan input keeps 0.137 ns of hold, and sign-off passes with [frozen] and no
cell added, removed, resized or moved. V4: the dead-cell check passes on the
base with 1,256 unused spares and on the trial with its fix list (4 used
spares, 1 retired cell), and fails on the trial without it. V5: the scan
netlist with the spares starts at 53.36% (52.92% without), and every
register lies within 154.7 um of a spare flop and 163.9 um of a cluster
centre. V6: the flip of bit 0 alone changes Metal1 to Metal4 and Via1 to
Via3, 39.6 um of wire to the abutting tie-high. V7: sign-off's antenna check
finds no violation on the trial's 17 rerouted nets, and no spare diode was
needed. V8: the clusters stand on the middle rows of the channels and 50 um
east of the macro halos, fixed, and the capture registers' distance report
and sign-off's placement check pass.
