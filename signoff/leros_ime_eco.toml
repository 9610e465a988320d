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
# registers join existing leaves of the clock tree. The cells that the patch
# leaves without a load are removed: the buffer behind the tie cell of
# res_data[123:116], and the old data path of u_axil_regs/rdata_q[16], a gate
# pair and four hold buffers.

[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_search_ctrl/frame_q*", "u_correction/mb_frame*",
          "rebuffer142", "_039748_", "_039749_", "hold22592", "hold27048", "hold27087", "hold27139"]
reason = "the fill gives way to the new cells, the sixteen new registers are new sinks on existing leaves of the clock tree, and the seven cells that the patch leaves without a load are removed"

# ----------------------------------------------------------------------------
# Bounds of the ECO
# ----------------------------------------------------------------------------
# About 230 nets are routed again by the patch stage, with the signal wires
# beside the widened supply straps, a few by the repair and trunk rounds, and
# 298 trunks by the stage that gives their vias a second cut.

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_removed"
max    = 7

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 800
