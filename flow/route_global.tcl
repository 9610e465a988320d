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

# The clock trunks that join the channels climb the strip between the macro
# columns, where window-read nets also change layer. Signal capacity on the
# strip's vertical layers is held back, so that the trunks keep their spacing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set macro_edges [$box xMin] [$box xMax]
    }
}
set column_starts [lsort -integer [dict keys $macro_edges]]
if {[llength $column_starts] != 2} {
    error "expected two macro columns, found [llength $column_starts]"
}
set core [$block getCoreArea]
set strip [list [expr {[dict get $macro_edges [lindex $column_starts 0]] / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}] [expr {[lindex $column_starts 1] / double($dbu)}] \
    [expr {[$core yMax] / double($dbu)}]]
foreach {layer adjustment} $strip_adjustments {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment $adjustment
}
puts "strip between the macro columns: $strip"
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
