# ------------------------------------------------------------------------------
# finish.tcl  Fill, supply connections and final views
# ------------------------------------------------------------------------------
set previous $::env(ROUTED)
source flow/open_corners.tcl

filler_placement $fill_cells
global_connect
check_placement

report_design_area
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
