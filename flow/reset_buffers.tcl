# ------------------------------------------------------------------------------
# reset_buffers.tcl  Short, strongly driven reset nets
# ------------------------------------------------------------------------------
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Asynchronous pins
# ------------------------------------------------------------------------------
# The clear and preset expressions of the Liberty registers name them
set async_pins [dict create]
set liberty [open $cell_lib_slow]
set cell ""
while {[gets $liberty line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> name]} {
        set cell $name
    } elseif {[regexp {^\s*(?:clear|preset)\s*:\s*"([^"]*)"} $line -> expression]} {
        foreach pin [regexp -all -inline {[A-Za-z_]\w*} $expression] {
            dict lappend async_pins $cell $pin
        }
    }
}
close $liberty
if {![dict size $async_pins]} {
    error "reset_buffers: no clear or preset pins in $cell_lib_slow"
}

# Nets into the asynchronous pins, and the nets before them through buffers
# and inverters up to a register, a port or another gate
proc reset_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::async_pins $master]} {
            continue
        }
        foreach pin [dict get $::async_pins $master] {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict set nets $net 1
            }
        }
    }
    set queue [dict keys $nets]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                set source [$input getNet]
                if {[$input isInputSignal] && $source ne "NULL" && ![dict exists $nets $source]} {
                    dict set nets $source 1
                    lappend queue $source
                }
            }
        }
    }
    return [dict keys $nets]
}

# Half perimeter of a net's pins in microns
proc net_span {net} {
    set box [$net getTermBBox]
    expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Area of all instances in um2
proc instance_area {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    expr {$area / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}
}

set cells_before [llength [$block getInsts]]
set area_before [instance_area]

# ------------------------------------------------------------------------------
# Repeaters
# ------------------------------------------------------------------------------
# Every other net is held while the repair cuts the reset nets to
# reset_wire_length, so that only the reset tree gains buffers here
set reset_set [dict create]
foreach net [reset_nets] {
    dict set reset_set $net 1
}
set held {}
foreach net [$block getNets] {
    if {![dict exists $reset_set $net] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_design -max_wire_length $reset_wire_length
foreach net $held {
    $net setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Drive strength
# ------------------------------------------------------------------------------
# Each buffer or inverter of the tree is sized up until its drive resistance
# times the span of its net is within reset_drive_budget. The weak drivers
# that repair chooses for long reset nets left them open to crosstalk.
set families [dict create]
foreach pattern {sg13g2_buf_* sg13g2_inv_*} {
    set sizes {}
    foreach cell [get_lib_cells */$pattern] {
        set name [get_property $cell name]
        set usable 1
        foreach excluded $dont_use {
            if {[string match $excluded $name]} {
                set usable 0
            }
        }
        if {!$usable} {
            continue
        }
        foreach pin [get_lib_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "output"} {
                lappend sizes [list $name [get_property $pin drive_resistance]]
            }
        }
    }
    dict set families $pattern [lsort -real -decreasing -index 1 $sizes]
}

set resized 0
set reset_count 0
set longest 0.0
foreach net [reset_nets] {
    incr reset_count
    set span [net_span $net]
    set longest [expr {max($longest, $span)}]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        foreach {pattern sizes} $families {
            if {![string match $pattern $name]} {
                continue
            }
            set current [lsearch -index 0 -inline $sizes $name]
            foreach size $sizes {
                lassign $size choice resistance
                if {$resistance * $span <= $reset_drive_budget || $choice eq [lindex $sizes end 0]} {
                    break
                }
            }
            if {$resistance < [lindex $current 1]} {
                $inst swapMaster [[ord::get_db] findMaster $choice]
                incr resized
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
puts [format "reset_buffers: %d reset nets, %d buffers added, %d drivers sized up, %.0f um2 added, longest net %.0f um" \
    $reset_count [expr {[llength [$block getInsts]] - $cells_before}] $resized \
    [expr {[instance_area] - $area_before}] $longest]
