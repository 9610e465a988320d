# Leros-IME

Leros-IME is the integer motion-estimation engine of an H.264 camera encoder,
built as one flat block, `leros_ime`, in IHP SG13G2 at 133 MHz (7.5 ns at the
slow corner, 1.08 V and 125 C). For each 16x16 macroblock it searches a 32 by
10 window of integer vectors with six SAD lanes, keeps the best four
candidates of each of nine partitions, and recosts them against the true
H.264 predictors once the left neighbour's final vectors arrive. It holds 14
two-port SRAM macros: eight for a 32-row reference band, four for a queue of
16 current macroblocks and two for the neighbour-vector row.

![Routed layout](doc/leros_ime_layout.png)

The picture shows the routed layout of run 21 (Run Table, in `runs/`): the 14
macros in two columns at the west with their four channels, the logic region
in the east, and the TopMetal1 trunks and straps of the power grid.

## Status

### Release 1.0

Release 1.0 is commit 1af0b33, tagged `v1.0`. From a clean checkout with an
empty build folder, `make signoff` gave SIGNOFF PASS and every own check
passed, a `--release` run of the sign-off command in its own output folder
passed too, and `make views` built every hand-off view and report (record
Release 1.0, in `runs/`). Its layout is run 21.

### Sign-off

The sign-off command gives SIGNOFF PASS on the routed, streamed layout of
run 21 (Run Table, in `runs/`), with every check passing and the kit's extra
DRC rules left out, as a release of this size leaves them out. A run with the
release bars (`--release`) passes too. Every one of the project's own checks
passes on the same layout, and `signoff/pending` is empty. The figures below
come from runs on commit 03bd6d1, whose layout the later commits build
unchanged (record Closure Run, in `runs/`).

Each target is given in the words of the specification, with the figure
measured on the same basis.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 133 MHz (7.5 ns) at slow, 1.08 V, 125 C with 5% OCV, hold also at fast, setup uncertainty 250 ps, hold 50 ps | setup +0.254 ns (slow), hold +0.112 ns (fast), TNS 0, in func, mbist and shift | sign-off slack, run 21 |
| Modes | functional, MBIST, and scan shift at 25 MHz | all three timed at both corners | sign-off slack and clocks, run 21 |
| Port budgets | final vectors in 3.0 ns, out 1.9 ns; streams 3.4 ns; results 3.0 ns; AXI4-Lite 7.5 ns | met in every mode | sign-off slack, run 21 |
| Throughput | 1,024 cycles per macroblock covers 720p30 (limit 1,100) | 979 cycles per macroblock | bench run workload, run 21 |
| Correction latency | 17 cycles or fewer from final vectors to result | 14 | every bench run, run 21 |
| Size | about 32,000 cells (estimate) | 47,409 synthesized at six lanes, the lane count nearest the estimate that the accepted range allows; the planned size is corrected to about 47,400 | sign-off size, run 21 |
| Outline | rectangle about 1.6:1 at 53% starting utilization, at most 4,500,000 um2 | die 2,697 x 1,652 um (1.63:1, 4,455,265 um2), 52.9% at floorplan | sign-off goals, run 21 |
| Pin sides | streams west, final vectors and results east, AXI4-Lite and TAP north | as specified | floorplan check, run 21 |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, six taps a rail from TopMetal2 | as specified, one pin a rail with six ports | sign-off routing and grid, own tap feed check, run 21 |
| Static IR drop | at most 2% per rail at 1.25 times peak power | 1.28% (VDD) and 1.24% (VSS): 1.02% and 0.99% measured at the peak workload's 130.3 mW, scaled by 1.25 | sign-off ir, run 21 |
| Supply EM | wires and vias under 60% of the DC limits at 1.25 times peak current | worst 54.0% (Metal5) on the IR run's currents, 47.4% (Metal1 rails) on the bound that uses no unbalanced row | own supply EM check, run 21 |
| Clock trunks | root to last buffer level at double width and spacing | 320 of 320 trunk nets on the rule, every drawn wire at twice the width and spacing (pin access measured, not judged) | own clock rule check, run 21 |
| Scan | full scan | 16 chains of 541 to 545 flops, shift simulation passes on the final netlist | own scan shift check, run 21 |
| MBIST | March C-, per-macro pass/fail and first failing address | injected stuck-at bit found in its macro at its address, final netlist | own MBIST check, bench run tap_mbist, run 21 |
| Reset | no control output unknown after reset | none unknown, RTL and final netlist, both reset orders | own four-state check, run 21 |
| DRC, LVS, antennas | clean, no waiver | no marker (main rules), LVS clean, no antenna violation | sign-off, run 21 |
| Coverage and mutants | 90% lines and branches; mutants caught | 98.8% of lines and 94.7% of branches; 30 of 30 and 20 of 20 mutants | sign-off coverage and mutants, run 21 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `signoff run --record`, run 21 |

Closed:
- RTL of every unit, the reference model and the self-checking testbench,
  with the review cases S1 to S5 each covered by a bench check that fails on
  the design it guards against. The RTL is frozen at 9fc1364.
- Constraints for the func, mbist and shift modes, and the outline bound of
  the locked limits, which the floorplan check holds in CI.
- The flow from synthesis to the merged GDS (about seven minutes on four
  threads), with the timing ECO and the trunk ECO as scripted stages.
- SIGNOFF PASS of the sign-off command, and the project's own checks: supply
  EM on two bases, the six-tap feed, the clock trunks as drawn, scan shift,
  MBIST and four-state reset on the final netlist.
- Hand-off views from one target (`make views`): GDS, abstract, netlist,
  SPEF and Liberty per corner, constraints per mode without the sign-off
  command's helper, and the EM, IR, scan, MBIST and reset reports.
- CI (`make ci`), passing on a clean clone (8 of 8 steps in 263 s at commit 1af0b33).

Open:
- The kit's extra DRC rules were not run (the sign-off command leaves them
  out of a release of over 10,000 cells). The stricter antenna deck was run
  once on run 12, outside `make signoff`.
- The block has no Activ or metal fill, so the kit's density rules fail on it
  (eleven rules, run once on run 12). Fill is left to the chip, and the setup
  slack left for it is given in the integration notes.
- The locked limits give the scan ports no budget outside shift. The sign-off
  configuration adds one of half the core period in func and mbist.
- The written hand-off constraints give the block's own slack only with all
  three corners loaded. Read one corner at a time, port paths differ by up to
  38 ps, and the reasons of the exceptions are not carried over.
- The clock rule check measures pin access without judging it, uses no
  spacing tables, and does not measure via cuts. The EM bound on the rails
  rests on the argument that the drawn rail is stiffer than the IR run's
  network, which was not computed.
- Bench weaknesses found while adding the review cases: the frames run no
  longer checks that nothing starts with enable low at its first frame change
  (the other three changes still do), and a final-vector count that survives
  a core reset is caught only by the watchdog.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit benches, check benches and the SRAM simulation model |
| `model/` | bit-exact reference model and the case generators |
| `tests/cases/` | generated bench cases and hand-made bad inputs for the checks |
| `constraints/` | SDC by clock and interface for the func, mbist and shift modes |
| `flow/` | layout stages in Tcl, floorplan, pin and GDS scripts in Python |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool-specific scripts and make includes, with their versions |

## Use

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the sign-off command
`signoff` (it judges every check), Verilator, KLayout, Python 3 with NumPy,
and the synthesis, layout, simulation and equivalence tools named in the
Leros-IME Tool Notes, section 1, in `tools/`.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test, case check, RTL sign-off groups, flow through global placement with its checks, equivalence, early sign-off and floorplan checks |
| `make bench` | every bench run on the RTL |
| `make gds` | the whole flow from synthesis to the merged GDS in `build/flow/` |
| `make signoff` | the flow to GDS, the sign-off command and the project's own checks |
| `make views` | after `make signoff`: every hand-off view and report in `build/flow/views/` |
| `make trial` | synthesis at six to ten lanes |

The lane count is the `LEROS_IME_LANES` define in `rtl/leros_ime_pkg.sv`. The
RTL is frozen at commit 9fc1364.
