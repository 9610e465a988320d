# ============================================================================
# leros_ime_full_decks.toml : DRC with the kit's extra and density rules
# ============================================================================

include = "signoff/leros_ime.common.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Layout under judgement
# ----------------------------------------------------------------------------
# The paths default to the released layout, that of the ECO. make full-drc
# sets them from DECKS_DEF and DECKS_GDS, so that another layout can be
# judged without an edit here.

[vars]
layout_def = "build/eco/flow/6_final.def"
layout_gds = "build/eco/flow/leros_ime.gds"

[files]
def = "$layout_def"
gds = "$layout_gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# Only the drc check is meant to run from this file. The block carries no
# fill, so the density rules fail on it until the chip fills it.

[decks]
extra_rules = true
density     = true
