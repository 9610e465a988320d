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
# Decks
# ----------------------------------------------------------------------------
# The extra IHP rules run on one core and take over an hour at this size. A
# release of over 10,000 cells leaves them out as well.

[decks]
extra_rules = false
