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

The picture shows the routed layout of run 26 (Run Table, in `runs/`), the
released layout: the 14 macros in two columns at the west with their four
channels, the logic region in the east, and the TopMetal1 trunks and straps
of the power grid.

## Status

### Releases

| Release | Commit | Layout | What changed |
|---|---|---|---|
| 1.0 | 1af0b33 | run 21 | first release (record Release 1.0) |
| 1.1 | d8a34c1 | run 24 | frame number in result bits [123:116] and layout revision 1 in PARAMS[23:16], made as an ECO on the routed database of release 1.0; buffers on seven core reset nets against crosstalk (records Release 1.1 ECO and Release 1.1) |
| 1.2 | ae93dc7 | run 26 | the ECO in its specified form: the tree holds the release 1.0 design again and the change stands as patches in `eco/`, with a sign-off configuration of its own; the seven cells that the ECO left without a load removed; the supply straps at the trunk ends widened for rail EM; two-cut vias on the clock trunks; hand-off views one corner at a time; unit benches in CI (record Release 1.2) |

Release 1.2 has the function of release 1.1, and PARAMS reads layout
revision 1 in both. Each release was built from a clean checkout with an
empty build folder, where `make signoff` gave SIGNOFF PASS, a `--release` run
of the sign-off command in its own output folder passed, and `make views`
built every view and report. For release 1.2 this took 59, 25 and 17
minutes, with the lock, frozen and goal checks judged (record Release 1.2). `make signoff` itself exits
with a failure, because the own checks miss the items listed under Open. The
commits after ae93dc7 change records, documents, the README and the pending
list, not the layout or the flow.

### How the releases are built

The tree's RTL, bench, model and cases are the frozen design of release 1.0,
and `make gds` rebuilds its layout in `build/flow/` (DEF equal to run 21's).
Releases 1.1 and 1.2 are ECOs on that routed database. Their change stands in
`eco/frame_number_rtl.patch` and `eco/frame_number_bench.patch`, which
`make eco-source` applies without fuzz to a copy of the sources in
`build/eco/src/`, and `make eco-gds` patches the copy's netlist into the
release 1.0 database in `build/eco/flow/` (Leros-IME Specification, section
18). `signoff/leros_ime.toml` judges the release 1.0 layout and
`signoff/leros_ime_eco.toml` the ECO layout, with its `[frozen]` table and
goals. Release 1.1 was built at its own commit, where the change stood in
`rtl/`, and stays buildable there.

### Sign-off

The sign-off command gives SIGNOFF PASS on both configurations. On the
released layout (run 26) the ECO configuration passes all 31 checks in the
release run, the lock, `[frozen]` and goal checks among them: no cell of release 1.0 moved or
resized, 181 cells added, 7 removed (listed under `except`) and 763 nets
routed again, all within the ECO's goals. On the rebuilt release 1.0 layout
the block's own configuration passes as well. The own checks pass on the
released layout except the clock rule check's new rules (299 single-cut trunk
vias, one trunk pair at 0.440 um and two pin accesses), and on the frozen
release 1.0 layout they also miss reset crosstalk and rail EM with the macro
supply ports joined. Each miss stands in `signoff/pending` with its figure
and cause. A row of an own check is keyed by the check's name without a
colon, such as `utilization` or `clock_ndr/via_cuts`, and the own checks end
OPEN when every miss is listed (record Own Checks on the Final Layout,
section 7). The figures below come from the release run on a clean clone of
commit ae93dc7, which rebuilt run 26's final DEF (record Release 1.2).

Each target is given in the words of the specification, with the figure
measured on the released layout (run 26) on the same basis.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 133 MHz (7.5 ns) at slow, 1.08 V, 125 C with 5% OCV, hold also at fast, setup uncertainty 250 ps, hold 50 ps | setup +0.255 ns (slow), hold +0.112 ns (fast), TNS 0, in func, mbist and shift | sign-off slack |
| Modes | functional, MBIST, and scan shift at 25 MHz | all three timed at all three corners | sign-off slack and clocks |
| Port budgets | final vectors in 3.0 ns, out 1.9 ns; streams 3.4 ns; results 3.0 ns; AXI4-Lite 7.5 ns | met in every mode | sign-off slack |
| Throughput | 1,024 cycles per macroblock covers 720p30 (limit 1,100) | 979 cycles per macroblock | bench run workload |
| Correction latency | 17 cycles or fewer from final vectors to result | 14 | every bench run |
| Result and PARAMS | frame number in result bits [123:116], layout revision 1 in PARAMS[23:16] | checked on every result and every run of the patched bench, and through the wrap at 255 (bench run frame_wrap) | bench and gate-level runs of the ECO configuration |
| Size | about 32,000 cells (estimate) | 47,670 synthesized at six lanes; the planned size is corrected to about 47,400 | sign-off size |
| Outline | rectangle about 1.6:1 at 53% starting utilization, at most 4,500,000 um2 | die 2,697 x 1,652 um (1.63:1, 4,455,265 um2), that of release 1.0 | sign-off goals and frozen outline |
| Pin sides | streams west, final vectors and results east, AXI4-Lite and TAP north | as specified, pins and order those of release 1.0 | sign-off frozen pins |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, six taps a rail from TopMetal2 | as specified, one pin a rail with six ports | sign-off routing and grid, own tap feed check |
| Static IR drop | at most 2% per rail at 1.25 times peak power | 1.27% (VDD) and 1.22% (VSS): 1.01% and 0.98% at the peak workload's 130.5 mW, scaled by 1.25; the own solve of the drawn network gives up to 1.11% at peak | sign-off ir, own rail EM check |
| Supply EM | wires and vias under 60% of the DC limits at 1.25 times peak current | rails and straps solved as drawn under both macro supply models: worst 47.9% (Metal5 strap, VSS), Metal1 42.4%; on the IR run's rows 45.0% (Metal1), on the stack bound 52.2% (Via4 macro hookup) | own rail EM and supply EM checks |
| Tap currents | about 25 mA a tap (estimate) | 15.1 to 34.9 mA at 1.25 times peak; the feed of each tap is given in the integration notes, section 4 | own rail EM check |
| Clock trunks | root to last buffer level at double width and spacing | 320 trunk nets at double width; 2,533 of 2,832 layer changes with two cuts; one pair of trunks at 0.440 um against 0.480 um, and two pin accesses up to 3.23 um from their pins against 1.44 um (not met) | own clock rule check |
| Reset crosstalk | at most 0.30 of the supply on every net into a set or reset pin | worst 0.277 over 2,168 nets (release 1.0: 0.394) | own reset crosstalk check |
| Cells without a function | every cell serves the function | none among 60,274 judged (release 1.1: seven) | own check of cells without a load |
| Scan | full scan | 16 chains of 541 to 548 flops; shift simulation passes on the final netlist | own scan shift check |
| MBIST | March C-, per-macro pass/fail and first failing address | injected stuck-at bit found in its macro at its address, final netlist | own MBIST check, bench run tap_mbist |
| Reset | no control output unknown after reset | none unknown, RTL and final netlist, both reset orders | own four-state check |
| DRC, LVS, antennas | clean, no waiver | no marker (main rules), LVS clean, no antenna violation; the router's own check of the final database finds no marker | sign-off and own router check |
| Hand-off views | (integration) each corner's views give sign-off's port figures | constraints within 0.002 ps of sign-off per port group, mode and corner; timing models within 13.5 ps on four port groups, without AXI4-Lite arcs (not met) | views checks, release run |
| Coverage and mutants | 90% lines and branches; mutants caught | 98.8% of lines and 94.7% of branches; 30 of 30 and 20 of 20 mutants, on the patched copy | sign-off coverage and mutants |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS on both configurations (30 and 31 checks), lock, frozen and goals among them | `signoff run` |

Closed:
- RTL of every unit, the reference model and the self-checking testbench,
  with the review cases S1 to S5 each covered by a bench check that fails on
  the design it guards against. The RTL is frozen at 9fc1364, and the change
  of release 1.1 is a patch set applied to a copy.
- Constraints for the func, mbist and shift modes, and the outline bound of
  the locked limits, which the floorplan check holds in CI.
- The flow from synthesis to the merged GDS for release 1.0, with the timing
  ECO and the trunk ECO as scripted stages, and the functional ECO of
  release 1.1 and 1.2 on its routed database, with the removal of cells
  without a load, the strap reinforcement and the trunk via stage as
  scripted steps.
- SIGNOFF PASS of the sign-off command on both configurations, and the
  project's own checks on both layouts (those that fail are listed below).
- Hand-off views of the released layout from one target (`make views`), with
  every corner's constraints written in a session of its own and checked
  against sign-off per port group, mode and corner.
- The findings E1 to E7 of the Leros-IME Design Review.
- CI (`make ci`), passing on a clean clone (14 of 14 steps in 557 s at
  commit ae93dc7).

Open:
- The clock rule check fails on the released layout. 299 of the 2,832 trunk
  layer changes keep one cut, because no two-cut via of the kit fits there,
  one pair of trunks runs at 0.440 um where the spacing table asks 0.480 um,
  and the pin access of two nets reaches 3.23 and 2.09 um from its pin
  against 1.44 um. The router takes no via from a rule and holds one spacing,
  and routing the offenders again did not converge (record Trunk Rule after
  the ECO, sections 10 to 12).
- The frozen release 1.0 layout, which the tree rebuilds, fails three own
  checks that the ECO settles: reset crosstalk (0.394), rail EM with the
  macro supply ports joined (73.6%) and the clock rule's new rules. It
  cannot change, so they stand in `signoff/pending`.
- The hand-off timing models miss sign-off's port figures by up to 13.5 ps
  in four port groups and have no usable arc on the AXI4-Lite ports, whose
  clock is the divided one. The chip takes port timing from the per-corner
  constraints, which match sign-off within 0.002 ps (release run, run 26).
- The kit's extra DRC rules and the stricter antenna deck run outside
  `make signoff` (`make full-drc`, `make strict-antenna`). On the release 1.2
  layout the full decks found nothing but the eleven density rules of a block
  without fill (53 markers), each a pending row of the full-deck
  configuration (record Full DRC Decks on the Release Layout). The stricter
  antenna deck was last run on release 1.1, with no marker.
- The locked limits give the scan ports no budget outside shift. The sign-off
  configuration adds one of half the core period in func and mbist.
- The reset crosstalk figure is the project's own estimate. It came within a
  factor of about 1.6 of the layout tool's own figure on the nets that the
  tool named, and the limit's 1.42 rests on one net.
- The strap pieces widened for rail EM pull more current into the first
  Via4 hookup beside them (52.2% on the stack bound). The SRAM's own supply
  grid resistance is not known, so the check bounds it by both models.
- The new registers of the ECO hang on existing clock leaves, four of them
  on one leaf. `u_lite_buf` is a delay cell in the layout, put there by the
  hold repair of release 1.0's shift round (specification, section 14).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the frozen design (release 1.0), one module per file |
| `eco/` | the release 1.1 change as patches to the RTL and to the bench, model and manifest |
| `tb/` | top-level testbench, unit benches, check benches and the SRAM simulation model |
| `model/` | bit-exact reference model and the case generators |
| `tests/cases/` | generated bench cases and hand-made bad inputs for the checks |
| `constraints/` | SDC by clock and interface for the func, mbist and shift modes |
| `flow/` | layout and ECO stages in Tcl, floorplan, pin and GDS scripts in Python |
| `scripts/` | the project's own checks and the script that makes the patched copy |
| `signoff/` | sign-off configurations of both layouts, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool-specific scripts and make includes, with their versions |

## Use

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the sign-off command
`signoff` (it judges every check), Verilator, KLayout, the `patch` command,
Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools named in the Leros-IME Tool Notes, section 1, in `tools/`.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test, case check, the patched copy, unit benches on both designs, RTL sign-off groups on both configurations, every bench run with the transfer check, flow through global placement with its checks, equivalence, early sign-off, floorplan checks and the antenna summary's bad reports |
| `make bench`, `make unit` | every bench run, or every unit bench, on the tree's RTL |
| `make gds` | the release 1.0 layout from the tree's sources, in `build/flow/` |
| `make eco-source` | the patched copy of the sources in `build/eco/src/` |
| `make eco-gds` | the ECO on the routed release 1.0 database, in `build/eco/flow/`: the released layout |
| `make signoff` | both layouts to GDS, the sign-off command on both configurations and the project's own checks on both layouts |
| `make views` | after `make signoff`: every hand-off view and report of the released layout in `build/eco/flow/views/` |
| `make full-drc`, `make strict-antenna` | the kit's extra and density DRC rules and the stricter antenna deck on the released GDS, outside `make signoff` |
| `make trial` | synthesis at six to ten lanes |

The lane count is the `LEROS_IME_LANES` define in `rtl/leros_ime_pkg.sv`. The
RTL is frozen at commit 9fc1364. A change asked for as an ECO is a patch in
`eco/`, applied to a copy by `make eco-source`, and never an edit of `rtl/`.
