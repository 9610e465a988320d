# ============================================================================
# leros_ime_eco.toml : sign-off configuration of the release 1.1 ECO
# ============================================================================

include = "signoff/leros_ime.common.toml"
design  = "build/eco/src/design.json"

# ----------------------------------------------------------------------------
# Layout under sign-off
# ----------------------------------------------------------------------------
# The release 1.0 database with the frame number and layout revision patched
# in. The sources are the tree's with the patches of eco/ applied, so the
# bench, coverage and mutants judge the patched copy.

[vars]
build = "build/eco/flow"
base  = "build/flow"

[files]
synth = "$build/synth/leros_ime.v"
def   = "$build/6_final.def"
gds   = "$build/leros_ime.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------
# Every cell of release 1.0 keeps its place and the pins stand as they were.
# The fill is removed and laid again around the new cells, and the new
# registers join existing leaves of the clock tree.

[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_search_ctrl/frame_q*", "u_correction/mb_frame*"]
reason = "the fill gives way to the new cells, and the sixteen new registers are new sinks on existing leaves of the clock tree"

# ----------------------------------------------------------------------------
# Bounds of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 250

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 600
