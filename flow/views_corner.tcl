# ------------------------------------------------------------------------------
# views_corner.tcl  Liberty timing model of one corner
# ------------------------------------------------------------------------------
source flow/settings.tcl
set build $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries of this corner alone
# ------------------------------------------------------------------------------
# Each corner runs in a session of its own. With several corners loaded the
# fast model takes the slow clock-to-output delays, which hides hold misses
# at the chip.
set cell_lib_typ  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_lib_typ $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
set process [lindex [split $corner _] 0]
read_liberty [set cell_lib_$process]
read_liberty [set macro_lib_$process]

# The database keeps the flow's repair settings, which time late paths more
# pessimistically than sign-off does, so the model is made from the DEF.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build/6_final.def

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $views/lib/${design}_func.sdc
read_spef $views/spef/${design}_$corner.spef

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $views/lib/${design}_$corner.lib
