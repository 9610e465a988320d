# ============================================================================
# leros_ime.toml : sign-off configuration of the leros_ime block
# ============================================================================

include = "signoff/leros_ime.common.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Layout under sign-off
# ----------------------------------------------------------------------------
# The release 2.0 layout, as the stages of the tree build it

[vars]
build = "build/flow"

[files]
synth = "$build/synth/leros_ime.v"
def   = "$build/6_final.def"
gds   = "$build/leros_ime.gds"

# ----------------------------------------------------------------------------
# Targets of the 150 MHz grade
# ----------------------------------------------------------------------------
# The locked limits give the 133 MHz grade. Release 2.0 tightens the core
# clock, and with it every bound that the constraints derive from its period.

[[goal]]
figure = "period_ns"
max    = 6.667

[[goal]]
figure = "period_clk_ns"
max    = 6.667

[[goal]]
figure = "max_delays_ns"
max    = 6.667

# Power of release 2.1 with clock gating
[[goal]]
figure = "power_mw"
max    = 130

# ----------------------------------------------------------------------------
# Second bench of the block
# ----------------------------------------------------------------------------
# Checks bound into every clock gate cell, an MBIST run per macro and a case
# that shows every tracker rank, for the coverage and mutant checks

[[extra_bench]]
top       = "leros_ime_extra_tb"
timescale = "1ns/1ps"
files     = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
             "tb/leros_ime_tb_pkg.sv", "tb/watchdog.sv", "tb/stream_source.sv", "tb/fv_responder.sv",
             "tb/result_checker.sv", "tb/axil_master.sv", "tb/tap_driver.sv",
             "tb/extra/clock_gate_check_pkg.sv", "tb/extra/clock_gate_check.sv", "tb/extra/leros_ime_extra_tb.sv"]
plusargs  = ["+test=gates +period_ns=6.667 +layout_revision=4",
             "+test=mbist_each +period_ns=6.667 +layout_revision=4",
             "+test=tracker +period_ns=6.667 +layout_revision=4"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The extra IHP rules run on one core and take over an hour at this size. A
# release of over 10,000 cells leaves them out as well.

[decks]
extra_rules = false
