# ============================================================================
# leros_ime.toml : sign-off configuration of the leros_ime block
# ============================================================================

include = "signoff/leros_ime.common.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Layout under sign-off
# ----------------------------------------------------------------------------
# The release 1.0 layout, as the stages of the tree rebuild it

[vars]
build = "build/flow"

[files]
synth = "$build/synth/leros_ime.v"
def   = "$build/6_final.def"
gds   = "$build/leros_ime.gds"

# ----------------------------------------------------------------------------
# Ports of release 1.0
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_data[116]", "res_data[117]", "res_data[118]", "res_data[119]",
          "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]"]
reason = "release 1.0 carries no frame number, so result bits 123 to 116 are zero"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The extra IHP rules run on one core and take over an hour at this size. A
# release of over 10,000 cells leaves them out as well.

[decks]
extra_rules = false
