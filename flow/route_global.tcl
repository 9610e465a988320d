# ------------------------------------------------------------------------------
# route_global.tcl  Global route, repair, antennas and decap
# ------------------------------------------------------------------------------
set previous 4_1_cts
source flow/open_corners.tcl
set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_antennas

# ------------------------------------------------------------------------------
# Decap
# ------------------------------------------------------------------------------
global_connect
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
check_placement

report_design_area
write_db $build/5_1_route_global.odb
