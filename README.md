# Leros-IME

Leros-IME is the integer motion-estimation engine of an H.264 camera encoder,
built as one flat block, `leros_ime`, in IHP SG13G2 at 133 MHz (7.5 ns at the
slow corner, 1.08 V and 125 C). For each 16x16 macroblock it searches a 32 by
10 window of integer vectors with six SAD lanes, keeps the best four
candidates of each of nine partitions, and recosts them against the true
H.264 predictors once the left neighbour's final vectors arrive. It holds 14
two-port SRAM macros: eight for a 32-row reference band, four for a queue of
16 current macroblocks and two for the neighbour-vector row.

![Placed layout](doc/leros_ime_layout.png)

The picture shows the placed design of commit bbb1b40: the 14 macros in two
columns at the west with their four channels, the logic region in the east and
the three TopMetal1 supply trunks per rail.

## Status

The block is not signed off. It has been taken through placement, and the
clock tree, routing and the full sign-off run are the next work. The figures
below come from runs on commit 6580f40 (mutants and coverage) and bbb1b40
(the rest), whose RTL is the same.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, slow corner | 7.5 ns, 5% OCV, 250 ps uncertainty | setup WNS +0.358 ns after placement, ideal clocks | `make place` |
| Throughput | at most 1,100 cycles per macroblock | 979 | bench run workload |
| Correction latency | at most 17 cycles | 14 | every bench run |
| Size | about 32,000 cells, ceiling 64,000 | 47,423 cells, 45,069 without buffers and ties | `make synth` |
| Utilization at the start | 53% | 52.9% at floorplan, 54.6% after placement | `make place` |
| Outline | about 1.6:1 | 2,616 x 1,637 um core (1.60:1) | `make floorplan` |
| Line and branch coverage | 90% each | 98.8% and 94.7% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 | sign-off mutants |
| Static IR drop | at most 1.6% at peak power | not run | |
| Supply EM | under 60% of the DC limits at 1.25 times peak current | not run | |
| Setup and hold, all modes and corners | no negative slack | not run | |
| DRC, LVS, antennas | clean | not run | |

Closed:
- RTL of every unit, the reference model and the ten-run self-checking
  testbench, which passes on the RTL (`signoff run --only design,bench`).
- Constraints for the func, mbist and shift modes, which pass the early
  sign-off on the placed design (lock, sdc, constrained, exceptions).
- The flow through detailed placement, with the equivalence proof of the
  placed netlist against the RTL and the floorplan check.

- Mutants: every drawn mutant is caught (30 of 30, 20 of 20 in control).
- CI (`make ci`) passes on a clean clone in 7.5 minutes.

Open:
- Size: 41% above the planned 32,000 cells at the smallest accepted lane
  count. The tracker and the correction hold most of the excess.
- Clock tree, routing, GDS, the full sign-off run, supply EM, IR drop and the
  project's own checks on the final netlist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit benches and the SRAM simulation model |
| `model/` | bit-exact reference model and the case generators |
| `tests/cases/` | generated bench cases and hand-made bad inputs for the checks |
| `constraints/` | SDC by clock and interface for the func, mbist and shift modes |
| `flow/` | layout stages in Tcl and the floorplan and pin scripts in Python |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts and make includes, with their versions |

## Use

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the sign-off command
`signoff`, Verilator, Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test, case check, RTL sign-off groups, flow through global placement with its checks, equivalence, early sign-off and floorplan checks |
| `make bench` | every bench run on the RTL |
| `make synth` | synthesized netlist |
| `make place` | placed design, timing report and picture |
| `make trial` | synthesis at six to ten lanes |

The lane count is the `LEROS_IME_LANES` define in `rtl/leros_ime_pkg.sv`.
