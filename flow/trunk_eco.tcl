# ------------------------------------------------------------------------------
# trunk_eco.tcl  Trunk nets routed again to their rule
# ------------------------------------------------------------------------------
set previous $::env(ECO_FROM)
source flow/open_corners.tcl
source flow/clock_rule.tcl

# The clock rule check lists each trunk net whose drawn wire misses the rule,
# the signal nets that crowd it and keep-outs beside the supply shapes that
# crowd it. The listed wires are removed, and the trunks are routed first on
# the freed tracks. The keep-outs stand only for this route.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set names {}
set keepouts {}
set channel [open $::env(TRUNK_REROUTE) r]
foreach line [split [string trim [read $channel]] \n] {
    switch -- [lindex $line 0] {
        net {
            lappend names [lindex $line 1]
        }
        keepout {
            lassign [lrange $line 1 end] layer x1 y1 x2 y2
            set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
            lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
        }
        default {
            error "trunk_eco: unreadable line '$line'"
        }
    }
}
close $channel

global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "trunk_eco: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "trunk_eco: [llength $names] nets routed again, [llength $keepouts] keep-outs: [join $names { }]"

lassign $signal_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    {*}[hook route_options [trunk_net_names]]

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
check_antennas

write_db $build/$::env(ECO_TO).odb
write_def $build/$::env(ECO_TO).def
