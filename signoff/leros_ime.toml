# ============================================================================
# leros_ime.toml : sign-off configuration of the leros_ime block
# ============================================================================

include = "signoff/leros_ime.limits.toml"
design  = "design.json"

# Clocks of a fixed phase
related_clocks = [["clk", "lite_clk", "axil_aclk"]]

[files]
synth = "build/flow/synth/leros_ime.v"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

