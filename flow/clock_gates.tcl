# ------------------------------------------------------------------------------
# clock_gates.tcl  Clock gates found by master, placed by their registers
# ------------------------------------------------------------------------------

proc is_clock_gate {inst} {
    set name [[$inst getMaster] getName]
    foreach pattern $::clock_gate_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Unused spare gates drive nothing and are no functional gates
proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate $inst] && ![string match spare_* [$inst getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

proc gate_output {gate} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc gate_clock_input {gate} {
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock gate [$gate getName] has no clock input"
    }
    return $iterm
}

# Sequential masters, looked up once
proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set name [$master getName]
    if {![info exists ::register_master($name)]} {
        set clocked 0
        foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$name] 0]] {
            if {[get_property $lib_pin is_register_clock]} {
                set clocked 1
            }
        }
        set ::register_master($name) $clocked
    }
    return $::register_master($name)
}

proc is_clock_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Clock pins fed by a net, through any buffers and inverters of the tree, as
# {registers other} where other holds macros and further gates
proc clock_sinks {net} {
    set registers {}
    set other {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set net [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend registers $iterm
            } elseif {![is_clock_gate $inst] && [is_clock_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet]
                    }
                }
            } else {
                lappend other $iterm
            }
        }
    }
    list $registers $other
}

proc gate_name {gate} {
    string map {\\ {}} [$gate getName]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each gate goes to the centroid of the registers that it clocks, so that
# its enable path loses only the insertion delay below the gate. The
# legalizer then takes it to the nearest free site.
proc place_clock_gates {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::gate_moves {}
    foreach gate [clock_gates] {
        set output [gate_output $gate]
        if {$output eq ""} {
            error "clock gate [gate_name $gate] drives nothing"
        }
        lassign [clock_sinks [$output getNet]] registers other
        if {![llength $registers]} {
            error "clock gate [gate_name $gate] drives no register"
        }
        set xs 0.0
        set ys 0.0
        foreach iterm $registers {
            lassign [inst_centre [$iterm getInst]] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set count [llength $registers]
        set width  [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        set target_x [expr {round($xs / $count - $width / 2.0)}]
        set target_y [expr {round($ys / $count - $height / 2.0)}]
        lassign [$gate getLocation] from_x from_y
        $gate setLocation $target_x $target_y
        $gate setPlacementStatus PLACED
        lappend ::gate_moves [list $gate $count [llength $other] $from_x $from_y $target_x $target_y]
    }
    if {![llength $::gate_moves]} {
        error "no clock gate matches $::clock_gate_cells"
    }
    puts "clock gates: [llength $::gate_moves] placed at the centroids of their registers"
}

# Distances after legalization, from the global placement and from the
# centroid, and the registers of each gate
proc report_clock_gates {file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set report [open $file w]
    puts $report [format "%-60s %9s %6s %10s %12s" gate registers other "moved um" "centroid um"]
    set moved {}
    set off {}
    foreach move $::gate_moves {
        lassign $move gate count other from_x from_y target_x target_y
        lassign [$gate getLocation] x y
        set distance [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu)}]
        set legal [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]
        lappend moved $distance
        lappend off $legal
        puts $report [format "%-60s %9d %6d %10.1f %12.1f" [gate_name $gate] $count $other $distance $legal]
    }
    set count [llength $moved]
    puts $report [format "clock gates: %d, moved %.1f um on average and %.1f um at most, legalized %.1f um from the centroid at most" \
        $count [expr {[tcl::mathop::+ {*}$moved] / $count}] [tcl::mathfunc::max {*}$moved] [tcl::mathfunc::max {*}$off]]
    close $report
    puts [read [set handle [open $file]]][close $handle]
}
