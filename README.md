# Leros-IME

Leros-IME is the integer motion-estimation engine of an H.264 camera encoder,
built as one flat block, `leros_ime`, in IHP SG13G2. Releases 2.0 and 2.1 run
at 150 MHz (6.667 ns at the slow corner, 1.08 V and 125 C), releases 1.0 to
1.2 at 133 MHz. Release 2.1 is the low-power build of the 150 MHz grade: the
function, ports, clocks and budgets of release 2.0 with its registers
clock-gated by their activity. For each 16x16 macroblock it searches a 32 by
10 window of integer vectors with six SAD lanes, keeps the best four
candidates of each of nine partitions, and recosts them against the true
H.264 predictors once the left neighbour's final vectors arrive. It holds 14
two-port SRAM macros: eight for a 32-row reference band, four for a queue of
16 current macroblocks and two for the neighbour-vector row.

![Routed layout](doc/leros_ime_layout.png)

The picture shows the routed layout of release 2.1 (run 48, Run Table in
`runs/`): the 14 macros in two columns at the west with their four channels,
the logic region in the east, and the TopMetal1 trunks and straps of the
power grid.

## Releases

| Release | Commit | Clock | Layout | Build from a clean checkout of the commit |
|---|---|---|---|---|
| 1.0 | 1af0b33 | 7.5 ns | run 21 | `make signoff` (layout in `build/flow/`) |
| 1.1 | d8a34c1 | 7.5 ns | run 24 | `make signoff` (release 1.0 by `make base`, then the ECO, in `build/flow/`) |
| 1.2 | ae93dc7 | 7.5 ns | run 26 | `make signoff` (release 1.0 in `build/flow/`, the ECO in `build/eco/flow/`) |
| 2.0 | 37c3dd6 | 6.667 ns | run 44 | `make signoff` (layout in `build/flow/`), then `make views` |
| 2.1 | 8cfc4c2 | 6.667 ns | run 48 | `make signoff` (layout in `build/flow/`), then `make views` |

Releases 1.1 and 1.2 add the frame number (result bits [123:116]) and the
layout revision (PARAMS[23:16], 1) to release 1.0 as an ECO on its routed
database (records Release 1.1 and Release 1.2). Release 2.0 is the 150 MHz
grade: the function of release 1.2 with layout revision 2, as a new layout
from RTL on the same outline, pins and taps. Release 2.1 adds the clock gates
(Leros-IME Specification, section 14.3) and layout revision 3, as a new
layout from RTL on an outline shrunk to hold 53% starting utilization
(section 15.4). Its RTL is frozen at commit c0bbd97 (section 17). The tree
builds release 2.1 only. Commits after a release change no input of its
build: they hold records, documents, notes of the pending list and scripts
that the build does not run.

## Status of release 2.1

Release 2.1 is commit 8cfc4c2, the layout of run 48, signed off. From a
clean clone beside the locked limits, with an empty build folder, `make gds`
(at commit 0ab526f, whose build inputs are the same) and then `make signoff`
gave SIGNOFF PASS with the lock judged, and ended
with exit 0 and OWN CHECKS OPEN: the own checks miss only the four clock rule
rows listed in `signoff/pending`. The final DEF equals run 48's. The
`--release` run in its own output folder gave SIGNOFF PASS with the locked
limits judged, `make views` built every view, whose constraints and models
lie within 5 ps of sign-off for every port group, and `make full-drc` on the
released geometry fails only the kit's density rules, listed, since the block
carries no fill. The figures in this README come from run 48 (record Full Passes of Release
2.1) and the release build of commit 8cfc4c2 (record Release 2.1).

Each target is given in the words of the specification, with release 2.0's
figure (run 44, release build of commit 37c3dd6) beside release 2.1's (run
48).

| Target | Specification | Release 2.0 | Release 2.1 |
|---|---|---|---|
| Core clock | 150 MHz (6.667 ns) at slow, 1.08 V, 125 C with 5% OCV, hold also at fast, setup uncertainty 250 ps, hold 50 ps | setup +0.209 ns (func), +0.251 ns (mbist), hold +0.110 ns; shift met | setup +0.156 ns (func and mbist), hold +0.098 ns; shift met (+4.77 ns) |
| Modes | functional, MBIST, and scan shift at 25 MHz | all three timed at all three corners | all three timed at all three corners |
| Port budgets | final vectors in 3.0 ns, out 1.9 ns; streams 3.4 ns; results 3.0 ns; AXI4-Lite 7.5 ns, in ns at both grades | met in every mode and corner; worst in func at slow: streams in +1.41 ns, out +0.84 ns (`cur_tready`), final vectors in +0.85 ns, results in +1.26 ns, AXI4-Lite in +0.55 ns, scan out +0.89 ns | met in every mode and corner; worst in func at slow: streams in +0.86 ns, out +0.39 ns (`cur_tready`), final vectors in +0.55 ns, `fv_ready` +1.68 ns, results out +1.34 ns, scan out +1.13 ns (`make port-slack`, record Port Slack of Releases 2.0 to 2.2) |
| Clock port skew | at most 0.5 ns over the port registers of `clk` | 0.488 ns (func, slow corner) | 0.237 ns (func, slow corner, `u_nv_row/nv_a_en`) |
| Throughput | at most 1,100 cycles per macroblock | 979 | 979 |
| Correction latency | 17 cycles or fewer from final vectors to result | 14 | 14 |
| Ports, cycle for cycle | the port transfers of release 2.0 in every bench run | -- | all 11 runs equal, only the PARAMS revision differs |
| Result and PARAMS | frame number in result bits [123:116], layout revision in PARAMS[23:16] | revision 2 | revision 3, checked by every run of the locked bench |
| Power | at most 130 mW on the peak workload in sign-off's power run | 146.8 mW | 105.6 mW (registers 33.7, macros 41.9, clock network 12.4, combinational 17.6) |
| Clock gating | registers gated by their activity, gating report by unit | 3 gates, no register stopped under load | 147 gates before 8,035 of 8,879 registers; 65.9% of the registers stopped on more than half of the workload's cycles |
| Size | about 32,000 cells (estimate), corrected to about 47,400 | 47,729 synthesized | 38,377 synthesized |
| Outline | rectangle about 1.6:1 at 53% starting utilization (within 0.5 point), at most 4,500,000 um2 | die 2,697 x 1,652 um; start 53.13% | die 2,654.88 x 1,625.40 um (4,315,242 um2); start 52.92% |
| Pin sides | streams west, final vectors and results east, AXI4-Lite and TAP north | as specified | as specified, order kept, places in the integration notes |
| Static IR drop | at most 2% per rail at 1.25 times peak power | 1.23%, 1.20% | 0.91%, 0.88% (0.73%, 0.70% at the peak workload's 105.6 mW) |
| Supply EM | wires and vias under 60% of the DC limits at 1.25 times peak current, both macro supply models | solved network worst 59.5% (Metal5); IR run's Metal1 rows 68.2% (not met, listed) | solved network worst 43.2% (Metal5); IR run's rows worst 41.3% (Metal1); bound 49.1% (a macro's Via4 array) |
| Tap currents | each tap's trunk and TopVia1 array sized for at least 40 mA at 60% | 16.8 to 39.9 mA at 1.25 times peak | 12.6 to 31.5 mA at 1.25 times peak; trunks at up to 35.0% |
| Clock trunks | root to last buffer level at double width and spacing (LEF table), two cuts at each layer change, pin reach 1.44 um | 11 narrow pieces, one spacing pair, 17 pin reaches, 162 single-cut changes (not met, listed) | 18 narrow pieces, two spacing pieces, 53 pin reaches up to 8.17 um, 219 of 4,405 changes with one cut (not met, listed) |
| Reset crosstalk | at most 0.30 of the supply | 0.239 | 0.205 |
| Cells without a function | every cell serves the function | none | none (0 of 55,396) |
| Scan, MBIST, reset | full scan; March C- with pass/fail and first address; no control output unknown after reset | pass on the final netlist | pass on the final netlist |
| DRC, LVS, antennas | clean, no waiver | clean; full decks only the density rules | clean; the router's own check finds no marker; full decks: only the 11 density rules (no fill, listed); stricter antenna deck: no marker |
| Coverage and mutants | 90% lines and branches; mutants caught | 98.8%, 94.7%; 30 of 30 and 20 of 20 | 98.8%, 94.0%; locked bench 27 of 30 and 16 of 20 with one proved equivalent (bars 26 and 14); with the second bench 30 of 30 and 20 of 20 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (run 48, the release build of 8cfc4c2 and its `--release` run) |

Closed:
- Release 2.1's RTL: clock gates by unit per section 14.3 of the
  specification, the correction gated by its own work (review row U1),
  handshake banks on their multiplexers (U2), every gate open in reset,
  layout revision 3; frozen at c0bbd97 with placed slack -0.071 ns.
- Port transfers equal to release 2.0's in every bench run, and the bench's
  figures unchanged; unit benches of each gated unit around reset, MBIST,
  scan, column 0, late final vectors and back-to-back hand-overs, each with
  bad inputs that fail; 62 of 62 gate-enable mutants caught.
- The outline shrunk at 1.6:1 to hold 53%, pins in order, trunks at their
  shares of the core width.
- Sign-off of the release 2.1 layout: SIGNOFF PASS at 105.6 mW, with the
  power goal of 130 mW judged; supply EM met on the IR run's rows, which
  takes that row off the pending list.
- Review rows U1 to U3 in the design review.

Open:
- The clock rule's width, spacing, pin reach and two-cut rules, listed in
  `signoff/pending` with run 48's figures, so `make signoff` ends OWN CHECKS
  OPEN.
- The sign-off command's current file of the IR run still holds 100,855
  (VDD) and 108,888 (VSS) Metal1 nodes that do not balance. The rows pass,
  and the own bound and the drawn-network solve stand beside them.
- Seven mutants of sign-off's draw survive the locked bench alone, which is
  locked; the second bench catches them (record Extra Bench), but a release
  run counts the locked bench only.
- The power estimate before detailed routing (`make power-estimate`) was
  made on run 48 after its sign-off, where it reads every unit of the
  function within 13%, and on run 49 with run 48's activity moved onto its
  netlist, which leaves its combinational figure high (record Power
  Estimate before Detailed Routing). Its bad input (`make
  power-estimate-fail`) needs a sign-off's activity and is not a CI step.
- The unit benches run in the four-state simulator only, and the bad inputs
  of the second bench (`make extra-bench-fail`, about 4 minutes) are not a
  CI step; they were run once by hand.
- Open from earlier: the crosstalk figure is an own estimate; the kit's
  density rules need the chip's fill.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 2.1, one module per file |
| `tb/` | top-level testbench (locked), unit benches, check benches and the SRAM simulation model |
| `model/` | bit-exact reference model and the case generators |
| `tests/cases/` | generated bench cases and hand-made bad inputs for the checks |
| `constraints/` | SDC by clock and interface for the func, mbist and shift modes |
| `flow/` | layout and ECO stages in Tcl, floorplan, pin, view and GDS scripts in Python |
| `scripts/` | the project's own checks and the script that makes an ECO's patched copy |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool-specific scripts and make includes, with their versions (Leros-IME Tool Notes) |

## Use

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the sign-off command
`signoff` (it judges every check), Verilator, KLayout, the `patch` command,
Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools named in the Leros-IME Tool Notes, section 1, in `tools/`.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test, case check, unit benches, RTL sign-off groups (lock, design, bench, coverage, mutants), every bench run with the transfer check, flow through global placement with its checks, equivalence, early sign-off, floorplan checks, the antenna summary's bad reports, the own checks' verdict on its bad inputs, the trunk rounds' detour guard and the gate check on their bad inputs, the unit benches on their bad inputs, and the port comparison, gating report, gate-enable mutants, second bench and metal ECO stage on theirs |
| `make bench`, `make unit` | every bench run, or every unit bench |
| `make unit-bad-inputs` | every unit bench on each bad input in its `tests/cases/` folder, each of which must fail |
| `make port-compare` | every bench run on release 2.1's RTL (commit 8cfc4c2) and on the tree's, with the port transfers compared cycle by cycle and only the PARAMS revision (3 against 4) allowed to differ |
| `make check-gating`, `make check-gate-mutants` | the gating report by unit with the workload's gate activity; each gate class's enable held at 0 and at 1 under every bench run and unit bench |
| `make extra-bench`, `make extra-bench-fail` | the second top-level bench (gate checks, MBIST with a fault in each macro, tracker ranks), and the same on its bad inputs |
| `make gds` | the release 2.1 layout in `build/flow/` |
| `make signoff` | the layout to GDS, the sign-off command and the project's own checks; it ends with exit 0 when sign-off passes and every own-check miss stands in `signoff/pending` (OWN CHECKS OPEN) |
| `make views`, `make views-check` | after `make signoff`: every hand-off view and report in `build/flow/views/`, then the models' port figures against sign-off's |
| `make port-slack` | after `make signoff`: the worst setup and hold slack of every port group, by direction, in each mode and corner, on sign-off's layout and parasitics and held to its timing table (`PORT_SLACK_FLOW` and `PORT_SLACK_SIGNOFF` name another layout); `make port-slack-fail` runs it on its bad inputs |
| `make full-drc`, `make strict-antenna` | the kit's extra and density DRC rules and the stricter antenna deck on the GDS, outside `make signoff` |
| `make eco-source`, `make eco-gds` | a later ECO that may change the base layers: the patches in `eco/` applied to a copy, and its netlist patched into the routed database |
| `make metal-eco`, `make metal-eco-fail` | a metal-only fix (`METAL_ECO_CHANGE`) on the spare and retired cells of a routed base (`METAL_ECO_BASE`) in `build/metal_eco/`, judged by `signoff/leros_ime_metal_eco.toml` outside `make signoff` (record Metal-only ECO Trial on Run 49); the fix's resolver and splice check on their bad inputs |

The lane count is the `LEROS_IME_LANES` define in `rtl/leros_ime_pkg.sv`. A
row of an own check in `signoff/pending` is keyed by the check's name
without a colon, such as `utilization` or `clock_ndr/via_cuts` (record Own
Checks on the Final Layout, section 7).
