# ------------------------------------------------------------------------------
# open_corners.tcl  Both corners, constraints and the previous stage
# ------------------------------------------------------------------------------
source flow/settings.tcl
set build $::env(FLOW_DIR)
set_thread_count $threads

# Router-specific steps, empty unless the make include names a hook file
proc hook {name args} {
    if {[llength [info procs ::hook_$name]]} {
        return [::hook_$name {*}$args]
    }
    return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# Delay cells in front of the pins of ends that still miss hold, one a round
proc mend_hold {} {
    for {set round 0} {$round < 8} {incr round} {
        set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1]
        if {![llength $paths]} {
            return
        }
        foreach path $paths {
            set pin [get_property $path endpoint]
            puts "hold [get_full_name $pin] [format %.3f [get_property $path slack]]"
            insert_buffer -buffer_cell $::hold_delay_cell -load_pins $pin -buffer_name hold_delay
        }
    }
}

define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner [set cell_lib_$corner]
    read_liberty -corner $corner [set macro_lib_$corner]
}
read_db $build/$previous.odb

# Port budgets count from the tree's mean arrival once it stands
set ::clock_tree_built [expr {$previous ni {3_3_place_detail}}]
read_sdc $::env(SDC)
source $rc_settings
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_dont_use $dont_use
# Trunks keep to their layers once the tree stands. The tree builder is left
# the full range, because its estimates on two layers gave other latencies.
if {$::clock_tree_built} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
} else {
    set_routing_layers -signal [join $signal_layers -]
}
hook repair_options
