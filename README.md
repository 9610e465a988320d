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

The picture shows the routed layout of run 24 (Run Table, in `runs/`), the
layout of release 1.1: the 14 macros in two columns at the west with their
four channels, the logic region in the east, and the TopMetal1 trunks and
straps of the power grid.

## Status

### Releases

| Release | Commit | Layout | What changed |
|---|---|---|---|
| 1.0 | 1af0b33 | run 21 | first release (record Release 1.0) |
| 1.1 | d8a34c1 | run 24 | frame number in result bits [123:116] and layout revision 1 in PARAMS[23:16], made as an ECO on the routed database of release 1.0; buffers on seven core reset nets against crosstalk; the review findings of release 1.0 settled (records Release 1.1 ECO and Release 1.1) |

Each release was built from a clean checkout with an empty build folder,
where `make signoff` gave SIGNOFF PASS and every own check passed, a
`--release` run of the sign-off command in its own output folder passed, and
`make views` built every view and report. For release 1.1 this took 36, 19
and 1 minutes, with the lock and frozen checks judged (record Release 1.1).
The commits after d8a34c1 change records, the README, the pending rows of the
full decks and the paths of the stricter antenna target, not the layout. The
working repository also marks release 1.0 with the tag `v1.0`, which a clone
does not carry.

Release 1.1 is built by rebuilding the release 1.0 layout from the sources of
commit 1af0b33 (`make base`, in `build/base/`), and then applying the ECO
stages to its routed database (Release 1.1 ECO in the specification, section
18). Release 1.0 stays buildable at its own commit.

### Sign-off

The sign-off command gives SIGNOFF PASS on the routed, streamed layout of
run 24, with every check passing, the locked limits equal to the project's
and the `[frozen]` check judged against the release 1.0 database: no cell of
release 1.0 moved, resized or removed, 179 cells added and 453 nets routed
again. Every one of the project's own checks passes on the same layout, and
`signoff/pending` holds only the density rules of the full-deck
configuration. The figures below come from run 24, whose layout
was built by the flow of commit 7b4bc94 and judged with the checks of commit
d8369d0. Later commits build the same layout (record Release 1.1 ECO, in
`runs/`).

Each target is given in the words of the specification, with the figure
measured on the same basis.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 133 MHz (7.5 ns) at slow, 1.08 V, 125 C with 5% OCV, hold also at fast, setup uncertainty 250 ps, hold 50 ps | setup +0.255 ns (slow), hold +0.112 ns (fast), TNS 0, in func, mbist and shift | sign-off slack, run 24 |
| Modes | functional, MBIST, and scan shift at 25 MHz | all three timed at all three corners | sign-off slack and clocks, run 24 |
| Port budgets | final vectors in 3.0 ns, out 1.9 ns; streams 3.4 ns; results 3.0 ns; AXI4-Lite 7.5 ns | met in every mode | sign-off slack, run 24 |
| Throughput | 1,024 cycles per macroblock covers 720p30 (limit 1,100) | 979 cycles per macroblock | bench run workload, run 24 |
| Correction latency | 17 cycles or fewer from final vectors to result | 14 | every bench run, run 24 |
| Result and PARAMS | frame number in result bits [123:116], layout revision 1 in PARAMS[23:16] | checked on every result and every run, and through the wrap at 255 (bench run frame_wrap); the bench fails on the release 1.0 RTL | bench, sign-off bench and gate-level runs, run 24 |
| Size | about 32,000 cells (estimate) | 47,670 synthesized at six lanes; the planned size is corrected to about 47,400 | sign-off size, run 24 |
| Outline | rectangle about 1.6:1 at 53% starting utilization, at most 4,500,000 um2 | die 2,697 x 1,652 um (1.63:1, 4,455,265 um2), that of release 1.0 | sign-off goals and frozen outline, run 24 |
| Pin sides | streams west, final vectors and results east, AXI4-Lite and TAP north | as specified, pins and order those of release 1.0 | sign-off frozen pins, run 24 |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, six taps a rail from TopMetal2 | as specified, one pin a rail with six ports | sign-off routing and grid, own tap feed check, run 24 |
| Static IR drop | at most 2% per rail at 1.25 times peak power | 1.28% (VDD) and 1.24% (VSS): 1.02% and 0.99% measured at the peak workload's 130.5 mW, scaled by 1.25 | sign-off ir, run 24 |
| Supply EM | wires and vias under 60% of the DC limits at 1.25 times peak current | worst 54.0% (Metal5) on the IR run's currents, 47.3% (Metal1 rails) on the bound that uses no unbalanced row | own supply EM check, run 24 |
| Clock trunks | root to last buffer level at double width and spacing | 320 of 320 trunk nets on the rule, every drawn wire at twice the width and spacing (pin access measured, not judged) | own clock rule check, run 24 |
| Reset crosstalk | at most 0.30 of the supply on every net into a set or reset pin | worst 0.277 over 2,168 nets (release 1.0: 0.394, six nets over) | own reset crosstalk check, run 24 |
| Scan | full scan | 16 chains of 541 to 548 flops, the 16 new registers among them; shift simulation passes on the final netlist | own scan shift check, run 24 |
| MBIST | March C-, per-macro pass/fail and first failing address | injected stuck-at bit found in its macro at its address, final netlist | own MBIST check, bench run tap_mbist, run 24 |
| Reset | no control output unknown after reset | none unknown, RTL and final netlist, both reset orders | own four-state check, run 24 |
| DRC, LVS, antennas | clean, no waiver | no marker (main rules), LVS clean, no antenna violation; the router's own check of the final database finds no marker | sign-off and own router check, run 24 |
| Coverage and mutants | 90% lines and branches; mutants caught | 98.8% of lines and 94.7% of branches; 30 of 30 and 20 of 20 mutants | sign-off coverage and mutants, run 24 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, lock and frozen among them | `signoff run`, run 24 |

Closed:
- RTL of every unit, the reference model and the self-checking testbench,
  with the review cases S1 to S5 each covered by a bench check that fails on
  the design it guards against. The RTL was frozen at 9fc1364, and the freeze
  was lifted once, for the frame number and layout revision of release 1.1
  (commit 9f8223a).
- Constraints for the func, mbist and shift modes, and the outline bound of
  the locked limits, which the floorplan check holds in CI.
- The flow from synthesis to the merged GDS, with the timing ECO and the trunk
  ECO as scripted stages, and release 1.1 as a scripted functional ECO on the
  rebuilt release 1.0 database (about 9 minutes for the base and 4 for the ECO
  on four threads).
- SIGNOFF PASS of the sign-off command, and the project's own checks: supply
  EM on two bases, the six-tap feed, the clock trunks as drawn, reset
  crosstalk, the router's own DRC, scan shift, MBIST and four-state reset on
  the final netlist.
- Hand-off views from one target (`make views`): GDS, abstract, netlist,
  SPEF and Liberty per corner, constraints per mode without the sign-off
  command's helper, and the EM, IR, crosstalk, scan, MBIST and reset reports.
- The review findings of release 1.0: the frames run checks enable low at
  every frame change of its first pass again; the reset crosstalk is measured
  and cured; the router's uncounted markers are classified (supply shapes
  under the trunk ECO's temporary keep-outs, never in a saved database); the
  transfers from `clk` into the register file are specified and checked in
  the bench (`make bench-lite-clock`, a CI step); every synthesis warning is
  dispositioned in the tool notes.
- CI (`make ci`), passing on a clean clone (10 of 10 steps in 412 s at
  commit 4afa5c0).

Open:
- The kit's extra DRC rules and the stricter antenna deck, run once on the
  release 1.1 layout outside `make signoff` (`make full-drc`,
  `make strict-antenna`), found no marker. The block has no Activ or metal
  fill, so eleven density rules fail on it (53 markers). They stand in
  `signoff/pending` for the full-deck configuration with their figures, and
  fill is left to the chip (record Full DRC Decks on the Release Layout).
- The locked limits give the scan ports no budget outside shift. The sign-off
  configuration adds one of half the core period in func and mbist.
- The written hand-off constraints give the block's own slack only with all
  three corners loaded. Read one corner at a time, port paths differ by up to
  38 ps, and the reasons of the exceptions are not carried over.
- The clock rule check measures pin access without judging it, uses no
  spacing tables, and does not measure via cuts. The EM bound on the rails
  rests on the argument that the drawn rail is stiffer than the IR run's
  network, which was not computed.
- The reset crosstalk figure is the project's own estimate. It came within a
  factor of about 1.6 of the layout tool's own figure on the nets that the
  tool named, and the two rank nets differently. The limit's 1.42 rests on
  one net.
- The ECO leaves two cells of release 1.0 without a load: the repair buffer
  that drove the constant result bits and the hold buffer at the end of the
  old data path of `rdata_q[16]`, whose logic stays in place. The new
  registers hang on existing clock leaves, four of them on one leaf.
- The change of release 1.1 stands in `rtl/` itself, under a lifted freeze,
  not as a patch applied to a copy of the frozen RTL, and the block's own
  sign-off configuration judges the ECO with a `[frozen]` section rather than
  a configuration of its own. The release 1.0 database is rebuilt from the
  sources of its own commit instead.
- A final-vector count that survives a core reset is caught only by the
  watchdog. The unit benches in `tb/unit/` are run by hand, not by a make
  target.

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
| `make ci` | the test command: model self-test, case check, RTL sign-off groups, every bench run with the transfer check, flow through global placement with its checks, equivalence, early sign-off, floorplan checks and the antenna summary's bad reports |
| `make bench` | every bench run on the RTL |
| `make base` | the release 1.0 layout, rebuilt from the sources of its commit in `build/base/` |
| `make gds` | synthesis of the current RTL, the release 1.0 base, the ECO stages and the merged GDS in `build/flow/` |
| `make signoff` | the flow to GDS, the sign-off command and the project's own checks |
| `make views` | after `make signoff`: every hand-off view and report in `build/flow/views/` |
| `make full-drc`, `make strict-antenna` | the kit's extra and density DRC rules and the stricter antenna deck on the final GDS, outside `make signoff` |
| `make trial` | synthesis at six to ten lanes |

The lane count is the `LEROS_IME_LANES` define in `rtl/leros_ime_pkg.sv`. The
RTL is frozen at commit 9f8223a, the change of release 1.1. The stages of
the release 1.0 layout (`make place`, `make route`, `make eco`) still run on
the current netlist, for study, but the released layout is the ECO's.
