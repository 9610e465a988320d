# ============================================================================
# leros_ime_metal_eco.toml : sign-off configuration of the metal-only ECO
# ============================================================================

include = "signoff/leros_ime.common.toml"
design  = "build/eco/src/design.json"

# ----------------------------------------------------------------------------
# Layout under sign-off
# ----------------------------------------------------------------------------
# The metal stage's result on its copy of the base. The sources are the
# tree's with the patches of eco/ applied, so the bench, coverage and mutants
# judge the patched copy. Equivalence compares the layout with the patched
# RTL as synthesis gives it, each register that a spare flop took over named
# as that spare.

[vars]
eco = "build/metal_eco"

[files]
synth = "$eco/synth.v"
def   = "$eco/6_final.def"
gds   = "$eco/leros_ime.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# Every cell and fill cell of the base keeps its place, and the base layers,
# ports and pins are unchanged. The change is made in Metal1 to Metal5 and
# Via1 to Via4, so the layers above them are frozen with the grid on them.

[frozen]
start  = "$eco/0_base.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the spare and retired cells: only Metal1 to Metal5 and Via1 to Via4 change, on the nets that the change routes again"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The trial changes 17 nets, and one held net made way for them
[[goal]]
figure = "nets_rerouted"
max    = 20

# ----------------------------------------------------------------------------
# Register on a spare flop
# ----------------------------------------------------------------------------
# The RTL check pairs registers by name, and the retired flop keeps the name
# of the register that the spare flop now holds, so that register is taken
# as moved, and what it feeds rests on the random runs.

[[retimed]]
registers = ["u_tracker.g_partition[3].g_rank[0].vector_q[9]"]
reason    = "the metal ECO moves this register onto spare_9_6_dff0 and retires the old flop, which keeps the name"

# ----------------------------------------------------------------------------
# Targets of release 2.2
# ----------------------------------------------------------------------------
# The locked limits give the 133 MHz grade, and the release tightens the core
# clock and every bound that the constraints derive from its period.

[[goal]]
figure = "period_ns"
max    = 6.667

[[goal]]
figure = "period_clk_ns"
max    = 6.667

[[goal]]
figure = "max_delays_ns"
max    = 6.667

[[goal]]
figure = "power_mw"
max    = 130

# ----------------------------------------------------------------------------
# Second bench of the block
# ----------------------------------------------------------------------------

[[extra_bench]]
top       = "leros_ime_extra_tb"
timescale = "1ns/1ps"
files     = ["build/eco/src/tb/models/sram_fault_pkg.sv", "build/eco/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
             "build/eco/src/tb/leros_ime_tb_pkg.sv", "build/eco/src/tb/watchdog.sv", "build/eco/src/tb/stream_source.sv",
             "build/eco/src/tb/fv_responder.sv", "build/eco/src/tb/result_checker.sv", "build/eco/src/tb/axil_master.sv",
             "build/eco/src/tb/tap_driver.sv", "build/eco/src/tb/extra/clock_gate_check_pkg.sv",
             "build/eco/src/tb/extra/clock_gate_check.sv", "build/eco/src/tb/extra/leros_ime_extra_tb.sv"]
plusargs  = ["+test=gates +period_ns=6.667 +layout_revision=5",
             "+test=mbist_each +period_ns=6.667 +layout_revision=5",
             "+test=tracker +period_ns=6.667 +layout_revision=5"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

[decks]
extra_rules = false
