# ------------------------------------------------------------------------------
# eco_repair.tcl  Timing repair of one mode on the changed paths
# ------------------------------------------------------------------------------
set previous $::env(ECO_FROM)
source flow/open_corners.tcl
source flow/clock_rule.tcl

set block [ord::get_db_block]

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
# What the repair may change
# ------------------------------------------------------------------------------
# Cells of the release stay as they are. Their nets stay too, unless a new
# cell is on them: only those nets may take a buffer.
set base [dict create]
set channel [open $::env(ECO_BASE_CELLS) r]
foreach name [split [string trim [read $channel]] \n] {
    dict set base $name 1
}
close $channel

set open_nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set open_nets [$net getName] 1
        }
    }
}
set held 0
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]]} {
        $net setDoNotTouch 1
        incr held
    }
}
puts "eco_repair: [dict size $base] cells and $held nets held, [dict size $open_nets] nets open"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
global_route -start_incremental
repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin
if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin
detailed_placement

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
check_placement

# A new buffer can take the name of a removed release cell, and the frozen
# check would then count that cell as moved. Such a buffer is renamed.
set channel [open $::env(ECO_REMOVED_CELLS) r]
foreach line [split [string trim [read $channel]] \n] {
    set name [lindex $line 0]
    if {$name eq "" || [set inst [$block findInst $name]] eq "NULL"} {
        continue
    }
    set suffix 1
    while {[$block findInst ${name}_eco$suffix] ne "NULL"} {
        incr suffix
    }
    $inst rename ${name}_eco$suffix
    puts "eco_repair: new cell $name renamed ${name}_eco$suffix"
}
close $channel
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------
lassign $signal_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    {*}[hook route_options [trunk_net_names]]
check_antennas

write_db $build/$::env(ECO_TO).odb
write_def $build/$::env(ECO_TO).def

extract_wires
report_worst_slack -max
report_worst_slack -min
report_tns
