# ------------------------------------------------------------------------------
# metal_eco.tcl  Metal-only change routed onto spare and retired cells
# ------------------------------------------------------------------------------
set previous $::env(ECO_FROM)
source flow/open_corners.tcl
source $::env(METAL_ECO_TCL)

set block [ord::get_db_block]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_eco: no cell $name in the base"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco: no net $name"
    }
    return $net
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
foreach name $metal_eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "metal_eco: new net $name is already in the base"
    }
    touch [odb::dbNet_create $block $name]
}

# The spares and their tie nets are kept from repair, which also refuses a
# change of their pins, so the mark is lifted for the change and put back
proc with_touch {object script} {
    set kept [$object isDoNotTouch]
    $object setDoNotTouch 0
    uplevel 1 $script
    $object setDoNotTouch $kept
}

foreach entry $metal_eco_pins {
    lassign $entry inst_name pin net_name
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        with_touch $inst { with_touch $old { $iterm disconnect } }
    }
    if {$net_name ne ""} {
        set net [find_net $net_name]
        with_touch $inst { with_touch $net { $iterm connect $net } }
        touch $net
    }
}

# The nets changed here must be exactly those that the resolver named
set expected [lsort $metal_eco_nets]
if {[lsort [dict keys $touched]] ne $expected} {
    error "metal_eco: the change touched [lsort [dict keys $touched]], not the nets $expected that were resolved"
}
puts "metal_eco: [llength $metal_eco_pins] pins on [dict size $touched] nets"

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------
# The router moves routed neighbours to make way and swaps vias that are not
# its own, so every wire that stays is made a special wire for this session.
# Only the changed nets are routed, and only their wires are taken from it.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal_eco: [llength $held] nets held as special wires"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
lassign $signal_layers bottom top
set reports $build/reports
file mkdir $reports

# The router can leave a marker against a held wire, which it may not move.
# The changed nets are then routed again with another seed. Where every seed
# leaves the marker, the held nets that it names make way: they become
# changed nets and are listed with them.
proc route_changed {seed} {
    detailed_route -bottom_routing_layer $::bottom -top_routing_layer $::top -verbose 1 -or_seed $seed \
        -output_drc $::reports/$::env(ECO_TO)_drc.rpt
    set channel [open $::reports/$::env(ECO_TO)_drc.rpt r]
    set markers {}
    foreach {all names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $channel]] {
        lappend markers [lmap source [split [string trim $names]] { string range $source 4 end }]
    }
    close $channel
    return $markers
}

proc unroute_changed {} {
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc route_again {} {
    foreach seed $::route_seeds {
        set markers [route_changed $seed]
        puts "metal_eco: seed $seed leaves [llength $markers] markers"
        if {![llength $markers]} {
            return
        }
        global_route -start_incremental
        unroute_changed
        global_route -end_incremental
    }
    set freed 0
    foreach names $markers {
        foreach name $names {
            set net [$::block findNet $name]
            if {$net eq "NULL" || [dict exists $::touched $name] || ![$net isSpecial]} {
                continue
            }
            foreach special [$net getSWires] {
                odb::dbSWire_destroy $special
            }
            $net clearSpecial
            set ::held [lsearch -all -inline -not -exact $::held $net]
            touch $net
            lappend ::made_way $name
            incr freed
            puts "metal_eco: held net $name makes way"
        }
    }
    if {$freed} {
        global_route -start_incremental
        unroute_changed
        global_route -end_incremental
        if {![llength [route_changed [lindex $::route_seeds 0]]]} {
            return
        }
    }
    error "metal_eco: router markers left on the changed nets, see $::reports/$::env(ECO_TO)_drc.rpt"
}

set route_seeds {0 1 2}
set made_way {}
global_route
route_again

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The router changes layers against antennas on its own. A net that still
# fails takes the nearest free spare diode of a cluster, and is routed again.
proc antenna_nets {} {
    set failing {}
    dict for {name net} $::touched {
        if {[llength [$net getITerms]] && [check_antennas -net $name] > 0} {
            lappend failing $net
        }
    }
    return $failing
}

proc free_diode {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [[$iterm getInst] getLocation]
        }
    }
    set best NULL
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_[0-9]+_[0-9]+_diode[0-9]+$} [$inst getName]]} {
            continue
        }
        set pin [$inst findITerm A]
        if {[$pin getNet] ne "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach point $points {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $pin
                set best_distance $distance
            }
        }
    }
    return $best
}

set diodes {}
for {set round 1} {$round <= 2} {incr round} {
    set failing [antenna_nets]
    if {![llength $failing]} {
        break
    }
    global_route -start_incremental
    foreach net $failing {
        set pin [free_diode $net]
        if {$pin eq "NULL"} {
            error "metal_eco: no free spare diode for [$net getName]"
        }
        set diode [$pin getInst]
        with_touch $diode { with_touch $net { $pin connect $net } }
        lappend diodes [$diode getName]
        puts "metal_eco: antenna on [$net getName], spare diode [$diode getName]"
    }
    unroute_changed
    global_route -end_incremental
    route_again
}
set failing [antenna_nets]
if {[llength $failing]} {
    error "metal_eco: antenna violations left on [lmap net $failing {$net getName}]"
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $build/$::env(ECO_TO).def

set channel [open $build/$::env(ECO_TO)_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

set channel [open $build/$::env(ECO_TO)_made_way.txt w]
puts -nonewline $channel [join [lmap name $made_way { string map {\\ {}} $name }] \n]
close $channel

set channel [open $build/$::env(ECO_TO)_cells.txt w]
foreach name [lsort [concat $metal_eco_used $diodes]] {
    puts $channel "used [string map {\\ {}} $name]"
}
foreach name $metal_eco_retired {
    puts $channel "retired [string map {\\ {}} $name]"
}
close $channel
puts "metal_eco: [dict size $touched] nets routed, [llength $made_way] of them held nets that made way, [llength $diodes] spare diodes taken"
