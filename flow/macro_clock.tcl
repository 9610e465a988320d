# ------------------------------------------------------------------------------
# macro_clock.tcl  Early clock branch for each macro
# ------------------------------------------------------------------------------
source flow/macro_registers.tcl

set block [ord::get_db_block]

# Mean of the early and late clock arrival at a pin
proc clock_arrival {pin {scene slow}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "macro_clock: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc sta_pin {iterm} {
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Input pins of an instance on clock nets
proc clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Mean clock arrival at the capture registers less the arrival at the macro
proc macro_lead {macro registers {scene slow}} {
    set arrivals {}
    foreach inst $registers {
        foreach iterm [clock_pins $inst] {
            lappend arrivals [clock_arrival [sta_pin $iterm] $scene]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    expr {$mean - [clock_arrival [sta_pin [lindex [clock_pins $macro] 0]] $scene]}
}

# Buffers of a tree net that keeps no load are removed, up the tree until a
# net still has one, so that no cell is left without a function
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
            break
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set above [lindex $inputs 0]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
    return $removed
}

# Capture registers of each macro
set capture [dict create]
foreach triple [capture_registers] {
    lassign $triple macro pin inst
    dict set capture $macro $inst 1
}

# ------------------------------------------------------------------------------
# Schedule
# ------------------------------------------------------------------------------
# The clock pins of a macro are taken off their leaf net and driven by one
# new buffer from the lowest tree net that gives them the scheduled lead over
# the mean arrival at their capture registers, or from the highest one within
# macro_clock_lead_max
set schedule {}
foreach macro [dict keys $capture] {
    set name [string map {\\ {}} [$macro getName]]
    set lead ""
    foreach {pattern amount} $macro_clock_lead {
        if {$lead eq "" && [string match $pattern $name]} {
            set lead $amount
        }
    }
    if {$lead eq ""} {
        continue
    }

    set registers [dict keys [dict get $capture $macro]]
    set before [macro_lead $macro $registers]
    set clock_pins [clock_pins $macro]
    set register_arrival [expr {$before + [clock_arrival [sta_pin [lindex $clock_pins 0]]]}]
    set leaf [[lindex $clock_pins 0] getNet]

    # Tree nets above the leaf, through buffers only, each with the lead
    # that the capture registers have over it
    set choices {}
    set net $leaf
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
        if {![get_property $cell is_buffer]} {
            break
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        set net [$input getNet]
        lappend choices [list $net [expr {$register_arrival - [clock_arrival [sta_pin $input]]}]]
    }

    if {![llength $choices]} {
        puts "macro_clock: $name keeps its leaf net"
        continue
    }

    # The new buffer costs about what the leaf driver did
    set step [expr {[lindex $choices 0 1] - $before}]
    set best {}
    # A net already at the fanout limit takes no branch, because the new
    # buffer would be one load too many on it
    set full 0
    foreach choice $choices {
        lassign $choice net early
        set early [expr {$early - $step}]
        if {$early > $macro_clock_lead_max} {
            break
        }
        if {[llength [input_pins $net]] >= $clock_cluster_size} {
            incr full
            continue
        }
        set best [list $net $early]
        if {$early >= $lead} {
            break
        }
    }
    if {![llength $best] || [lindex $best 1] <= $before} {
        puts "macro_clock: $name keeps its leaf net ($full tree nets above it at the fanout limit)"
        continue
    }
    if {$full} {
        puts "macro_clock: $name passes $full tree nets at the fanout limit"
    }

    # New branch. Each clock pin of the macro may hang on a leaf of its own.
    set source [lindex $best 0]
    set leaves {}
    foreach iterm $clock_pins {
        dict set leaves [[$iterm getNet] getId] [$iterm getNet]
        $iterm disconnect
        $iterm connect $source
    }
    set removed 0
    foreach old [dict values $leaves] {
        incr removed [remove_unloaded $old]
    }
    if {$removed} {
        puts "macro_clock: $name leaves $removed tree buffers without a load, removed"
    }
    lassign [box_centre [[lindex $clock_pins 0] getBBox]] x y
    set pins {}
    foreach iterm $clock_pins {
        lappend pins [sta_pin $iterm]
    }
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name macro_clock -net_name macro_clock]
    set buffer [$block findInst [get_full_name $buffer]]
    foreach iterm [$buffer getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setSigType CLOCK
        }
    }
    lappend schedule [list $name $lead $before]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
puts [format "macro_clock: %-18s %9s %9s %9s %9s" macro "lead ns" before slow fast]
foreach entry $schedule {
    lassign $entry name lead before
    set macro [$block findInst [string map {/ \\/} $name]]
    set registers [dict keys [dict get $capture $macro]]
    puts [format "macro_clock: %-18s %9.3f %9.3f %9.3f %9.3f" $name $lead $before \
        [macro_lead $macro $registers slow] [macro_lead $macro $registers fast]]
}
