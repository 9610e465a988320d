# ------------------------------------------------------------------------------
# route_detail.tcl  Detailed route
# ------------------------------------------------------------------------------
set previous 5_1_route_global
source flow/open_corners.tcl
set reports $build/reports
file mkdir $reports

source flow/clock_rule.tcl

lassign $signal_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/route_drc.rpt -verbose 1 {*}[hook route_options [trunk_net_names]]

check_antennas

report_design_area
write_db $build/5_2_route_detail.odb
write_def $build/5_2_route_detail.def
