# ------------------------------------------------------------------------------
# macro_registers.tcl  Capture registers beside the macro outputs
# ------------------------------------------------------------------------------

# Registers reached from each macro output through at most capture_depth
# gates, as {macro pin register} triples
proc capture_registers {} {
    set block [ord::get_db_block]
    set sequential [dict create]
    set found {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach pin [$macro getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
                continue
            }
            set nets [list [$pin getNet]]
            for {set level 0} {$level < $::capture_depth && [llength $nets]} {incr level} {
                set next {}
                foreach net $nets {
                    foreach load [$net getITerms] {
                        if {![$load isInputSignal]} {
                            continue
                        }
                        set inst [$load getInst]
                        set master [$inst getMaster]
                        if {[$master isBlock]} {
                            continue
                        }
                        set name [$master getName]
                        if {![dict exists $sequential $name]} {
                            set clocked 0
                            foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$name] 0]] {
                                if {[get_property $lib_pin is_register_clock]} {
                                    set clocked 1
                                }
                            }
                            dict set sequential $name $clocked
                        }
                        if {[dict get $sequential $name]} {
                            lappend found [list $macro $pin $inst]
                            continue
                        }
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
                set nets $next
            }
        }
    }
    return $found
}

# Centre of an instance or pin box in microns
proc box_centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ------------------------------------------------------------------------------
# Placement before global placement
# ------------------------------------------------------------------------------
# Each register is put in the rows just outside the halo on the pin side of
# its macro, level with the mean of its source pins, and held FIRM so that
# global placement builds the rest around it. Within a macro side the
# registers are packed row by row in order of their targets.
proc place_capture_registers {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_x [expr {[$core xMin] / double($dbu)}]
    set core_y [expr {[$core yMin] / double($dbu)}]

    set row_orient [dict create]
    foreach row [$block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }

    # Source pins of each register
    set sources [dict create]
    foreach triple [capture_registers] {
        lassign $triple macro pin inst
        dict lappend sources $inst [list $macro $pin]
    }

    # Target of each register, grouped by macro and side
    set groups [dict create]
    dict for {inst pins} $sources {
        set xs {}
        set macro [lindex $pins 0 0]
        foreach item $pins {
            lassign [box_centre [[lindex $item 1] getBBox]] x y
            lappend xs $x
        }
        set box [$macro getBBox]
        set below [expr {$y < ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        dict lappend groups [list $macro $below] [list $x $inst]
    }

    set placed 0
    dict for {key members} $groups {
        lassign $key macro below
        set box [$macro getBBox]
        if {$below} {
            set edge [expr {([$box yMin] / double($dbu) - $::macro_halo - $core_y) / $::row_height}]
            set first_row [expr {$core_y + (floor($edge + 1e-6) - 1) * $::row_height}]
            set step [expr {-$::row_height}]
        } else {
            set edge [expr {([$box yMax] / double($dbu) + $::macro_halo - $core_y) / $::row_height}]
            set first_row [expr {$core_y + ceil($edge - 1e-6) * $::row_height}]
            set step $::row_height
        }

        set row_end [lrepeat $::capture_rows -1e9]
        foreach member [lsort -real -index 0 $members] {
            lassign $member target inst
            set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            set best {}
            for {set row 0} {$row < $::capture_rows} {incr row} {
                set left [expr {max($target - $width / 2, [lindex $row_end $row])}]
                set left [expr {$core_x + ceil(($left - $core_x) / $::site_width - 1e-6) * $::site_width}]
                set cost [expr {abs($left + $width / 2 - $target) + $row * $::row_height}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row $left]
                }
            }
            lassign $best cost row left
            lset row_end $row [expr {$left + $width}]
            set y [expr {$first_row + $row * $step}]
            set y_dbu [expr {round($y * $dbu)}]
            if {[dict exists $row_orient $y_dbu]} {
                $inst setOrient [dict get $row_orient $y_dbu]
            }
            $inst setLocation [expr {round($left * $dbu)}] $y_dbu
            $inst setPlacementStatus FIRM
            incr placed
        }
    }
    puts "capture registers: $placed held beside [dict size $groups] macro edges"
}

# Free the capture registers for legalization
proc release_capture_registers {} {
    set count 0
    foreach triple [capture_registers] {
        set inst [lindex $triple 2]
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            incr count
        }
    }
    puts "capture registers: $count released"
}

# ------------------------------------------------------------------------------
# Distance report
# ------------------------------------------------------------------------------
# Manhattan distance from the centre of each source pin to the centre of the
# register, the worst of each macro
proc report_capture_distance {file} {
    set worst [dict create]
    foreach triple [capture_registers] {
        lassign $triple macro pin inst
        lassign [box_centre [$pin getBBox]] pin_x pin_y
        lassign [box_centre [$inst getBBox]] inst_x inst_y
        set distance [expr {abs($pin_x - $inst_x) + abs($pin_y - $inst_y)}]
        set name [$macro getName]
        if {![dict exists $worst $name]} {
            dict set worst $name [list 0 -1.0 {} {}]
        }
        lassign [dict get $worst $name] count far far_pin far_inst
        incr count
        if {$distance > $far} {
            lassign [list $distance [[$pin getMTerm] getName] [$inst getName]] far far_pin far_inst
        }
        dict set worst $name [list $count $far $far_pin $far_inst]
    }

    set over 0
    set report [open $file w]
    puts $report [format "%-18s %9s %11s  %-12s %s" macro registers "worst um" pin register]
    foreach name [lsort [dict keys $worst]] {
        lassign [dict get $worst $name] count far far_pin far_inst
        set flag ""
        if {$far > $::capture_reach} {
            set flag "  over $::capture_reach"
            incr over
        }
        puts $report [format "%-18s %9d %11.1f  %-12s %s%s" [string map {\\ {}} $name] $count $far $far_pin \
            [string map {\\ {}} $far_inst] $flag]
    }
    puts $report "capture distance: [dict size $worst] macros, $over over $::capture_reach um"
    close $report
    puts [read [set handle [open $file]]][close $handle]
}
