# ------------------------------------------------------------------------------
# place_detail.tcl  Placement after stitching, repair and legalization
# ------------------------------------------------------------------------------
set previous 3_2_scan_stitch
source flow/open.tcl

set_routing_layers -signal [join $signal_layers -]

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_design_area
write_db $build/3_3_place_detail.odb
write_def $build/3_3_place_detail.def
