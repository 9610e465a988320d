# ============================================================================
# leros_ime.toml : sign-off configuration of the leros_ime block
# ============================================================================

include = "signoff/leros_ime.common.toml"

# ----------------------------------------------------------------------------
# Layout under sign-off
# ----------------------------------------------------------------------------

[vars]
build = "build/flow"
base  = "build/base/src/build/flow"

[files]
synth = "$build/synth/leros_ime.v"
def   = "$build/6_final.def"
gds   = "$build/leros_ime.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The extra IHP rules run on one core and take over an hour at this size. A
# release of over 10,000 cells leaves them out as well.

[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Release 1.1 ECO
# ----------------------------------------------------------------------------
# The layout is the release 1.0 database with the frame number and layout
# revision patched in. Every cell of release 1.0 keeps its place and the
# pins stand as they were. The fill is removed and laid again around the new
# cells, and the new registers join existing leaves of the clock tree.

[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_search_ctrl/frame_q*", "u_correction/mb_frame*"]
reason = "the fill gives way to the new cells, and the sixteen new registers are new sinks on existing leaves of the clock tree"
