# ------------------------------------------------------------------------------
# eco_function.tcl  Functional patch on the routed release database
# ------------------------------------------------------------------------------
set previous $::env(ECO_FROM)
source flow/open_corners.tcl
source flow/clock_rule.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The fill cells go and are laid again at the end. Decap cells stay, because
# the command that removes fillers takes them too. Every other cell of the
# release keeps its place unless the patch leaves it without a load, and the
# list of them bounds the timing repair.
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
puts "eco_function: $fill_count fill cells removed"
global_route -start_incremental
set base_names [lmap inst [$block getInsts] {$inst getName}]


# Registers and macros by the name that synthesis gave them
set registers [dict create]
# Names in the database escape brackets
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regsub {\$_\w+_$} $name {} register]} {
        dict set registers $register $inst
    } elseif {[[$inst getMaster] isBlock]} {
        dict set registers $name $inst
    }
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc register_inst {name} {
    if {![dict exists $::registers $name]} {
        error "eco_function: no register $name in the database"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_function: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets whose pins change lose their wires before the incremental route
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# ------------------------------------------------------------------------------
# New nets and cells
# ------------------------------------------------------------------------------
set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net_name [escaped eco_$name]
        if {[$::block findNet $net_name] ne "NULL"} {
            error "eco_function: net $net_name exists"
        }
        dict set ::new_nets $name [odb::dbNet_create $::block $net_name]
    }
    return [dict get $::new_nets $name]
}

proc resolve {reference} {
    lassign $reference kind name pin
    switch -- $kind {
        new {
            return [new_net $name]
        }
        register {
            return [pin_net [register_inst $name] $pin]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco_function: no net at port $name"
            }
            # New loads of an input port go behind its buffer
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
                    return [pin_net [$iterm getInst] X]
                }
            }
            return $net
        }
        default {
            error "eco_function: reference '$reference' is not resolved here"
        }
    }
}

set new_cells [dict create]
set new_registers {}
foreach entry $eco_cells {
    lassign $entry name cell register pins
    set master_name $cell
    set scanned 0
    if {$register ne ""} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern $register]} {
                set excluded 1
            }
        }
        if {!$excluded && [dict exists $scan_swap $cell]} {
            set master_name [dict get $scan_swap $cell]
            set scanned 1
        }
        set inst_name [escaped $name]
    } else {
        set inst_name [escaped eco_$name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_function: no cell $master_name"
    }
    if {[$block findInst $inst_name] ne "NULL"} {
        error "eco_function: instance $inst_name exists"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    dict set new_cells $inst_name $inst
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "shared"} {
            continue
        }
        set net [resolve $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    if {$register ne ""} {
        lappend new_registers [list $register $inst $scanned]
        dict set registers $register $inst
    }
}
puts "eco_function: [dict size $new_cells] cells, [dict size $new_nets] nets, [llength $new_registers] registers"

# ------------------------------------------------------------------------------
# Old pins that take new nets
# ------------------------------------------------------------------------------
# A constant reaches the ports through repair buffers and inverters behind
# a tie cell
proc tie_driven {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

foreach entry $eco_rewired {
    lassign $entry kind name pin reference
    set net [resolve $reference]
    touch $net
    if {$kind eq "register"} {
        set iterm [[register_inst $name] findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        continue
    }

    # An output port keeps its buffer, whose input leaves the tie cell
    set port_net [[$block findBTerm $name] getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "eco_function: port $name has no driver"
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || $input eq "NULL"
        || ![tie_driven [$input getNet]]} {
        error "eco_function: port $name is not driven by a buffer from a tie cell"
    }
    touch [$input getNet]
    $input disconnect
    $input connect $net
}

# ------------------------------------------------------------------------------
# Places of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells and ports that it
# connects to, with the new cells among them moved in turn
proc anchor {net skip} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $skip} {
            lappend points $inst
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

set places [dict create]
set core [$block getCoreArea]
dict for {name inst} $new_cells {
    dict set places $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
    dict for {name inst} $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            # High-fanout nets say little about where a cell belongs
            if {[llength [$net getITerms]] > 20} {
                continue
            }
            foreach point [anchor $net $inst] {
                if {[llength $point] == 1} {
                    set other [$point getName]
                    if {[dict exists $places $other]} {
                        set point [dict get $places $other]
                    } else {
                        set point [inst_center $point]
                    }
                }
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count} {
            dict set places $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Clock, reset and scan of the new registers
# ------------------------------------------------------------------------------
# A new register takes the clock leaf and reset net of the nearest old
# register that shares them in the new netlist, if that leaf has room, and
# joins the scan chain behind it
set sharers [dict create]
foreach entry $eco_controls {
    lassign $entry register pin names
    dict set sharers $register $pin $names
}

proc sinks {net} {
    expr {[llength [$net getITerms]] - 1}
}

proc distance {inst point} {
    lassign [inst_center $inst] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

proc nearest {names point accept} {
    set ranked {}
    foreach name $names {
        if {[dict exists $::registers $name]} {
            set inst [dict get $::registers $name]
            lappend ranked [list [distance $inst $point] $inst]
        }
    }
    foreach entry [lsort -real -index 0 $ranked] {
        set inst [lindex $entry 1]
        if {[$accept $inst]} {
            return $inst
        }
    }
    return NULL
}

proc any_register {inst} {
    return 1
}

# Only a leaf of the tree takes a new sink, never a trunk net
set trunk_nets [dict create]
foreach name [trunk_net_names] {
    dict set trunk_nets $name 1
}

proc leaf_has_room {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $::trunk_nets [$net getName]] || [$net getSigType] ne "CLOCK"} {
        return 0
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    expr {$driver ne "NULL" && [string match sg13g2_buf_* [$driver getName]] && [sinks $net] < $::clock_cluster_size}
}

proc scan_next {inst} {
    # The flop that the chain enters after inst, through buffers or delay cells
    set nets [list [pin_net $inst Q]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $iterm
                }
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                    lappend next [pin_net [$iterm getInst] X]
                }
            }
        }
        set nets $next
    }
    return NULL
}

proc in_chain {inst} {
    expr {[$inst findITerm SCE] ne "NULL" && [scan_next $inst] ne "NULL"}
}

set added_sinks {}
foreach entry $new_registers {
    lassign $entry register inst scanned
    set point [dict get $places [$inst getName]]
    if {![dict exists $sharers $register CLK]} {
        error "eco_function: register $register shares no clock with an old register"
    }
    set neighbour [nearest [dict get $sharers $register CLK] $point leaf_has_room]
    if {$neighbour eq "NULL"} {
        error "eco_function: no clock leaf with room for $register"
    }
    set clock_net [pin_net $neighbour CLK]
    [$inst findITerm CLK] connect $clock_net
    touch $clock_net
    lappend added_sinks [list $register [$clock_net getName] [$neighbour getName]]

    foreach pin {RESET_B SET_B} {
        if {![dict exists $sharers $register $pin]} {
            continue
        }
        set names [dict get $sharers $register $pin]
        set source $neighbour
        if {[lsearch -exact $names [regsub {\$_\w+_$} [string map {\\ {}} [$neighbour getName]] {}]] < 0} {
            set source [nearest $names $point any_register]
        }
        set net [pin_net $source $pin]
        [$inst findITerm $pin] connect $net
        touch $net
    }

    # The new flop sits beside its neighbour, so that the leaf's wire stays
    # short. A flop a few tens of microns off its leaf broke the clock slew
    # limit.
    dict set places [$inst getName] [inst_center $neighbour]

    if {$scanned} {
        set link [nearest [dict get $sharers $register CLK] [dict get $places [$inst getName]] in_chain]
        if {$link eq "NULL"} {
            error "eco_function: no scan flop near $register"
        }
        set enable [pin_net $link SCE]
        [$inst findITerm SCE] connect $enable
        touch $enable
        set entry_pin [scan_next $link]
        set chain_net [$entry_pin getNet]
        [$inst findITerm SCD] connect $chain_net
        $entry_pin disconnect
        $entry_pin connect [pin_net $inst Q]
        touch $chain_net
        puts "eco_function: scan [$link getName] -> $register -> [[$entry_pin getInst] getName]"
    }
}
foreach sink $added_sinks {
    puts "eco_function: clock sink $sink"
}

# ------------------------------------------------------------------------------
# Cells left without a load
# ------------------------------------------------------------------------------
source flow/eco_dead_cells.tcl

set base_cells [open $build/$::env(ECO_TO)_base_cells.txt w]
foreach name $base_names {
    if {[$block findInst $name] ne "NULL"} {
        puts $base_cells $name
    }
}
close $base_cells

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
set core [$block getCoreArea]
dict for {name inst} $new_cells {
    lassign [dict get $places $name] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
dict for {name inst} $new_cells {
    lassign [$inst getLocation] x y
    puts [format "eco_function: place %-48s %-18s %9.2f %9.2f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------
global_connect
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco_function: [dict size $touched] nets routed again"
set rerouted [open $build/$::env(ECO_TO)_nets.txt w]
puts $rerouted [join [lsort [dict keys $touched]] \n]
close $rerouted

lassign $signal_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    {*}[hook route_options [trunk_net_names]]
check_antennas

write_db $build/$::env(ECO_TO).odb
write_def $build/$::env(ECO_TO).def
