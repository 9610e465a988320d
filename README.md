# Leros-IME

Leros-IME is the integer motion-estimation engine of an H.264 camera encoder,
built as one flat block, `leros_ime`, in IHP SG13G2 at 150 MHz. For each
16x16 macroblock it searches a 32 by 10 window of integer vectors with six
SAD lanes, keeps the best four candidates of each of nine partitions, and
recosts them against the true H.264 predictors once the left neighbour's
final vectors arrive. It holds 14 two-port SRAM macros. Release 2.2 is the
ECO-ready base: release 2.1's function, ports, clocks and budgets, laid out
again with 62 clusters of spare cells and a layout revision on tie cell
pairs, so that a later fix can be made in metal alone.

![Routed layout](doc/leros_ime_layout.png)

The picture shows the routed layout of release 2.2 (run 50, Run Table in
`runs/`): the macros in two columns at the west with their four channels,
the logic region in the east, and the TopMetal1 trunks and straps of the
power grid.

## Releases

| Release | Commit | Clock | Layout | Build from a clean checkout of the commit |
|---|---|---|---|---|
| 1.0, 1.1, 1.2 | 1af0b33, d8a34c1, ae93dc7 | 7.5 ns | runs 21, 24, 26 | `make signoff` (records Release 1.0 to 1.2) |
| 2.0 | 37c3dd6 | 6.667 ns | run 44 | `make signoff`, then `make views` |
| 2.1 | 8cfc4c2 | 6.667 ns | run 48 | `make signoff`, then `make views` |
| 2.2 | c66bbeb | 6.667 ns | run 50 | `make signoff`, then `make views` |

Release 2.0 is the 150 MHz grade, release 2.1 adds the clock gates
(Leros-IME Specification, section 14.3) on a smaller outline, and release
2.2 adds the spare cells, revision cells and the metal-only ECO stage
(sections 18.3 to 18.5) on release 2.1's outline, pins and taps. Its RTL is
frozen at commit e6f20c6 (section 17). The tree builds release 2.2 only.

## Status of release 2.2

Release 2.2 is commit c66bbeb, the layout of run 50. It is not signed off:
the sign-off command passes, and the clock-trunk rule check fails on the
rows listed in `signoff/pending`. From a clean clone beside the locked
limits with an empty build folder, `make signoff` gave SIGNOFF PASS with the
lock judged and ended with exit 0 and OWN CHECKS OPEN on those four rows,
with run 50's final DEF. The `--release` run passed, `make views` built
every view within 5 ps of sign-off, and `make full-drc` fails only the
density rules, listed, since the block carries no fill. The metal-only ECO
stage was tried on a copy of run 50 (run 51) with SIGNOFF PASS, `[frozen]`
included. The figures come from run 50 (record Full Passes of Release 2.2),
the trial (record Metal-only ECO Trial) and the release build of commit
c66bbeb (record Release 2.2).

| Target | Specification | Release 2.1 (run 48) | Release 2.2 (run 50) |
|---|---|---|---|
| Core clock | 6.667 ns at slow with 5% OCV, hold at fast | setup +0.156 ns, hold +0.098 ns | setup +0.122 ns, hold +0.110 ns; shift +4.39 ns |
| Port budgets | in ns as at 133 MHz | met; streams out +0.39 ns (`cur_tready`) | met; streams in +1.03 ns, out +0.69 ns (`cur_tready`), final vectors in +0.91 ns (`make port-slack`) |
| Clock port skew | at most 0.5 ns at the `clk` port registers | 0.237 ns; shift 1.020 of 1.2 ns | 0.141 ns; shift 1.140 of 1.2 ns |
| Throughput, latency | at most 1,100 cycles per macroblock, 17 cycles | 979, 14 | 979, 14 |
| Ports, cycle for cycle | release 2.1's transfers in every bench run | (2.0's: 11 of 11 equal) | 11 of 11 equal, PARAMS revision 3 against 4 only |
| PARAMS | layout revision in [23:16] | 3 | 4, on eight tie cell pairs |
| Power | at most 130 mW, peak workload | 105.6 mW | 107.9 mW (spares 1.26 mW with their tree buffers) |
| Outline | 1.6:1 at 53% start within 0.5 point | 2,654.88 x 1,625.40 um, 52.92% | same outline, pins and taps; 53.36% with the spares |
| Spare cells | 60 to 75 clusters of the plan's mix, on a grid, fixed | -- | 62 clusters, 1,256 cells, 18,155 um2; farthest register 155 um from a spare flop, 164 um from a cluster |
| Static IR drop | at most 2% at 1.25 times peak | 0.91%, 0.88% | 0.92%, 0.90% (0.74%, 0.72% at peak) |
| Supply EM | under 60% of the DC limits at 1.25 times peak | 41.3% rows, 49.1% bound, 43.2% solved | 42.1% rows, 52.0% bound, 44.6% solved |
| Taps | sized for 40 mA at 60% | worst 31.5 mA | worst 32.3 mA |
| Clock trunks | double width and spacing, two cuts, pin reach 1.44 um | not met (listed) | not met (listed): 11 narrow pieces, 6 spacing, 21 reaches, 213 of 4,015 single cuts |
| Reset crosstalk | at most 0.30 | 0.205 | 0.173 |
| Cells without a function | none, spares in three states | none | none; 1,256 unused spares |
| Scan, MBIST, reset | full scan, March C-, no unknown control output | pass | pass, spares on no chain |
| DRC, LVS, antennas | clean | clean; full decks density only | clean at sign-off; full decks: density only (listed); stricter antenna deck: one net at 200.1 of 200 |
| Coverage, mutants | 90% lines and branches, mutants caught | 98.8%, 94.0%; 27/30, 16/20 | 98.8%, 94.1%; 27/30, 16/20 (30/30, 20/20 with the second bench) |
| Metal-only ECO | a trial on a scratch copy with SIGNOFF PASS and `[frozen]` | -- | run 51: SIGNOFF PASS with the lock and `[frozen]`; 17 nets on Metal1 to Metal5; revision 5 |
| Sign-off command | SIGNOFF PASS | PASS | PASS (run 50, the release build and its `--release` run) |

Closed:
- Spare cells and revision cells in the RTL and layout, with every script
  that finds cells by master leaving `spare_*` out by name (review rows V1,
  V2, V5, V8); the dead-cell check's three states (V4).
- Port comparison with release 2.1, the random-start bench at 40 seeds, the
  ingest boundary at every seed, unit benches at seeds 1 to 8 (record
  Benches of Release 2.2), and the second bench's bad inputs in CI.
- The placement power estimate's fault, activity names read without their
  escapes (record Power Estimate before Detailed Routing).
- Port slack of every group for releases 2.0 to 2.2 by one method (record
  Port Slack of Releases 2.0 to 2.2).
- An own check of the revision pairs (`check-revision-pairs`), added after
  the release commit; it passes on run 50 and fails on run 49 and its bad
  inputs.

Open:
- The stricter antenna deck marks the trunk `clknet_0__00961_` at a ratio
  of 200.1 against 200 (record Release 2.2, section 4); sign-off passes it.
- The clock rule's four rows in `signoff/pending`, so `make signoff` ends
  OWN CHECKS OPEN.
- The random-start bench fires three checks at the first `clk` edge in 143
  of 440 runs, before the core reset acts (listed in `signoff/pending`).
- The moved register of the metal ECO trial is listed as retimed in the
  trial's configuration, because the retired flop keeps its name; its
  equivalence is proved against a renamed reference.
- The IR run's current file still has about 103,000 (VDD) and 111,000 (VSS)
  Metal1 nodes that do not balance; the rows pass, and the own bound and the
  drawn-network solve stand beside them.
- Seven mutants of sign-off's draw survive the locked bench alone; the
  second bench catches them, but a release run counts the locked bench only.
- The power estimate with release 2.2's own activity was made after its
  sign-off. The crosstalk figure is an own estimate, and the kit's density
  rules need the chip's fill.

## Use

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the sign-off command
`signoff`, Verilator, KLayout, `patch`, Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools named in the Leros-IME
Tool Notes in `tools/`.

| Command | Result |
|---|---|
| `make ci` | the test command: model, cases, unit benches, RTL sign-off groups, bench runs, flow through global placement with its checks, equivalence, early sign-off, floorplan checks, and every check on its bad inputs |
| `make bench`, `make unit`, `make extra-bench` | the locked bench, the unit benches (`SEEDS` for several), the second bench |
| `make port-compare`, `make random-start` | port transfers against release 2.1; the bench from random start states |
| `make gds`, `make signoff` | the layout in `build/flow/`; then sign-off and the own checks (exit 0 with OWN CHECKS OPEN when every miss is listed) |
| `make views`, `make views-check`, `make port-slack` | after `make signoff`: hand-off views, their check, and port slack by group |
| `make full-drc`, `make strict-antenna` | the kit's extra and density rules and the stricter antenna deck |
| `make metal-eco` | a metal-only fix on the routed base (Leros-IME Specification, section 18.5) |

The folders hold the RTL (`rtl/`), the benches (`tb/`, the top-level one
locked), the reference model (`model/`), test cases (`tests/cases/`),
constraints by mode (`constraints/`), the flow stages (`flow/`), the own
checks (`scripts/`), sign-off's configuration and pending list (`signoff/`),
the documents (`doc/`), the run records (`runs/`) and the tool-specific
files (`tools/`).
