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

The picture shows the routed layout of run 12 (Run Table, in `runs/`): the 14
macros in two columns at the west with their four channels, the logic region
in the east, and the TopMetal1 trunks and straps of the power grid.

## Status

The sign-off command gives SIGNOFF PASS on the routed, streamed layout of
run 12 (Run Table, in `runs/`), with every check passing and the kit's extra DRC
rules left out, as a release of this size leaves them out. Every one of the
project's own checks passes on the same layout, and `signoff/pending` is
empty. A run with the release bars (`--release`) passes too, with 30 checks. The figures below come from runs on commit 90c1a94, whose layout the
final commit builds unchanged.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, all modes, slow and fast corners | 7.5 ns, 5% OCV, 250 ps setup and 50 ps hold uncertainty | setup +0.273 ns (func, slow), hold +0.112 ns (fast), TNS 0 | sign-off run 12 |
| Throughput | at most 1,100 cycles per macroblock | 979 | bench run workload, sign-off run 12 |
| Correction latency | at most 17 cycles | 14 | every bench run, sign-off run 12 |
| Size | about 32,000 cells, ceiling 64,000 | 47,409 cells synthesized | sign-off size, run 12 |
| Utilization at the start | 53% | 52.9% at floorplan (First Placement record), 54.4% placed, 56.1% final (own utilization check, run 12) | runs 1 and 12 |
| Outline | about 1.6:1 | die 2,697 x 1,652 um | `make gds`, run 12 |
| Static IR drop | at most 1.6% at peak power | VDD 1.02%, VSS 0.99% at 130.1 mW | sign-off ir, run 12 |
| Supply EM | under 60% of the DC limits at 1.25 times peak current | worst 51.1% (Metal1), 53.8% (Metal5) | own supply EM check, run 12 |
| Supply taps | six per rail on TopMetal1, W/6, W/2, 5W/6, north and south | six per rail, 13 to 25 mA each at peak | own tap feed check, run 12 |
| Clock trunks | double width and spacing from root to last buffer | 320 of 320 trunk nets, 1,160 leaf nets on the default rule | own clock rule check, run 12 |
| Clock insertion and skew, clk | measured | mean 2.08 ns, skew 1.01 ns (divider flop early on purpose) | own clock timing check, run 12 |
| DRC, LVS, antennas, routing | clean | no marker (main rules), LVS clean, no antenna violation | sign-off, run 12 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `signoff run --record`, run 12 |
| Line and branch coverage | 90% each | 98.8% and 94.7% | sign-off coverage, run 12 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 | sign-off mutants, run 12 |
| Scan | 16 chains within 5% | 16 chains of 541 to 545 flops, shift simulation passes | own scan shift check, run 12 |
| MBIST | per-macro pass/fail and first failing address | injected stuck-at bit found in its macro at its address | bench run tap_mbist, own MBIST netlist check, run 12 |

Closed:
- RTL of every unit, the reference model and the ten-run self-checking
  testbench, with every drawn mutant caught. The RTL is frozen at 9fc1364.
- Constraints for the func, mbist and shift modes, passing the sdc,
  constrained and exceptions checks.
- The flow from synthesis to the merged GDS (about 7 minutes), with the
  hand-off views (`make views`).
- SIGNOFF PASS of the sign-off command on the routed layout, the supply EM
  and IR targets, the six-tap feed, the clock trunk rule, scan shift, MBIST
  and four-state checks on the final netlist.
- CI (`make ci`), passing on a clean clone in 189 s at commit d8389f5.

Open:
- Size: 47,409 cells against the planned 32,000 at the smallest accepted
  lane count. The tracker and the correction hold most of the excess.
- The kit's extra DRC rules were not run (the sign-off command leaves them
  out of a release of over 10,000 cells). The stricter antenna deck was run
  once on the layout of run 12, outside `make signoff`, with no marker
  (Trunk Rule after the ECO, section 4, in `runs/`).
- The clock trunks' doubled spacing rests on the router: the sign-off
  routing check holds those nets to the LEF's spacing, and the own check
  reads the rule that each net carries, not its drawn wires.
- The block has no Activ or metal fill, so the kit's density rules fail on
  it (eleven rules, run once on run 12; Trunk Rule after the ECO, section
  5, in `runs/`). Fill is left to the chip.
- The locked limits give the scan ports no budget outside shift. The
  sign-off configuration adds one of half the core period in func and mbist.
- The hand-off SDC sources the sign-off command's helper for the mean clock
  arrival, so a chip team without it needs the flattened model SDC.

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
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the flow to GDS, the sign-off command and the project's own checks |
| `make trial` | synthesis at six to ten lanes |

The lane count is the `LEROS_IME_LANES` define in `rtl/leros_ime_pkg.sv`. The
RTL is frozen at commit 9fc1364.
