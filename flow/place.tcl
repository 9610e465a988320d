# ------------------------------------------------------------------------------
# place.tcl  First global placement
# ------------------------------------------------------------------------------
set previous 2_4_power
source flow/open.tcl
source flow/macro_registers.tcl

set_routing_layers -signal [join $signal_layers -]

place_capture_registers
global_placement -timing_driven -density $place_density -random_seed $place_seed

report_design_area
write_db $build/3_1_place.odb
write_def $build/3_1_place.def
write_verilog $build/3_1_place.v
