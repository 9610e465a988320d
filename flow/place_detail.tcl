# ------------------------------------------------------------------------------
# place_detail.tcl  Placement after stitching, repair and legalization
# ------------------------------------------------------------------------------
set previous 3_2_scan_stitch
source flow/open.tcl
source flow/macro_registers.tcl
source flow/clock_gates.tcl

source flow/spare_cells.tcl
source flow/revision_cells.tcl

set_routing_layers -signal [join $signal_layers -]

place_spare_cells
place_revision_cells
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
release_capture_registers
place_clock_gates

estimate_parasitics -placement
repair_design
source flow/reset_buffers.tcl
detailed_placement
check_placement

file mkdir $build/reports
report_capture_distance $build/reports/place_capture.rpt
report_clock_gates $build/reports/place_clock_gates.rpt

report_design_area
write_db $build/3_3_place_detail.odb
write_def $build/3_3_place_detail.def
