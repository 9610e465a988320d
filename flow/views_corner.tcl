# ------------------------------------------------------------------------------
# views_corner.tcl  Liberty timing model of one corner
# ------------------------------------------------------------------------------
# Each corner runs in a session of its own. With several corners loaded the
# fast model takes the slow clock-to-output delays, which hides hold misses
# at the chip.
source flow/views_open.tcl

read_sdc $::env(VIEW_MODEL_SDC)
read_parasitics

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner -cell_name $design \
    $::env(VIEW_MODEL)
