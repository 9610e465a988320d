# ------------------------------------------------------------------------------
# eco.tcl  Timing repair of one mode on the routed database
# ------------------------------------------------------------------------------
set previous $::env(ECO_FROM)
source flow/open_corners.tcl

# Extraction reaches the timer through a SPEF file
proc extract_wires {} {
    set spef $::build/$::env(ECO_TO).spef
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_spef $spef
}

extract_wires
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold cells of earlier rounds stay, because the other modes need them
global_route -start_incremental
set held [get_cells -quiet hold*]
if {[llength $held]} {
    set_dont_touch $held
}
repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin
if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $held]} {
    unset_dont_touch $held
}

# Ends that hold repair leaves, output ports among them
mend_hold

# Hold repair can size down a driver that the first pass sized up, so the
# limits are repaired once more
repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin

detailed_placement

# Trunk nets that the repair split get the trunk rule again and are rerouted
source flow/clock_rule.tcl
assign_trunk_rule

global_route -end_incremental

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------
lassign $signal_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    {*}[hook route_options [trunk_net_names]]
check_antennas

# The database goes out first, because extraction drops the router's patches
write_db $build/$::env(ECO_TO).odb
write_def $build/$::env(ECO_TO).def

extract_wires
report_worst_slack -max
report_worst_slack -min
report_tns
