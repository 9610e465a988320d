# ------------------------------------------------------------------------------
# port_registers.tcl  Tree buffers sized up for late port registers
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, and the clock skew of every
# port register of clk must stay within 0.5 ns of that mean. The tree builder
# can put a one-drive buffer on a long wire above a branch, and the branch is
# then late as a whole. For a port register later than port_register_guard
# after the mean, the slowest buffer on its clock path is sized up one step
# at a time, which moves the whole branch earlier, towards the mean.

# The stage runs on the flow's merged constraints, where the test and reset
# ports reach every register, so the functional inputs are taken by name
proc port_register_clocks {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![llength [lmap pattern $::port_register_skip {if {[string match $pattern $name]} {set pattern} else continue}]]} {
            lappend inputs $port
        }
    }
    set pins {}
    foreach end [get_fanout -from $inputs -flat -endpoints_only] {
        lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"]
    }
    lappend pins {*}[get_fanin -to [all_outputs] -flat -startpoints_only]
    set clocks {}
    foreach pin $pins {
        if {[get_property $pin is_clock]} {
            dict set clocks [get_full_name $pin] $pin
        }
    }
    dict values $clocks
}

proc rising_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Tree buffers on the clock path of a pin, each with its delay
proc path_buffers {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[lsearch -exact $::port_register_sizes [[$inst getMaster] getName]] < 0} {
            break
        }
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set input $term
            }
        }
        set name [string map {\\ {}} [$inst getName]]
        set delay [expr {[rising_arrival [get_pins $name/X]] - [rising_arrival [get_pins $name/A]]}]
        lappend found [list $inst $delay]
        set net [$input getNet]
    }
    return $found
}

set port_resized {}
for {set round 0} {$round < $port_register_rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set late {}
    foreach pin [port_register_clocks] {
        set arrival [rising_arrival $pin]
        if {$arrival ne "" && $arrival - $mean > $port_register_guard} {
            lappend late [list $pin [expr {$arrival - $mean}]]
        }
    }
    if {![llength $late]} {
        break
    }

    set chosen [dict create]
    foreach entry $late {
        lassign $entry pin offset
        set slowest ""
        set worst 0
        foreach item [path_buffers [sta::sta_to_db_pin $pin]] {
            lassign $item inst delay
            set size [lsearch -exact $port_register_sizes [[$inst getMaster] getName]]
            if {$size < [llength $port_register_sizes] - 1 && $delay > $worst} {
                set slowest $inst
                set worst $delay
            }
        }
        if {$slowest eq ""} {
            puts [format "port register %s clocked %.3f ns after the mean has no buffer left to size" [get_full_name $pin] $offset]
            continue
        }
        dict set chosen [$slowest getName] $slowest
        puts [format "port register %s clocked %.3f ns after the mean: %s (%.3f ns) sized up" \
            [get_full_name $pin] $offset [$slowest getName] $worst]
    }
    dict for {name inst} $chosen {
        set master [[$inst getMaster] getName]
        set next [lindex $port_register_sizes [expr {[lsearch -exact $port_register_sizes $master] + 1}]]
        replace_cell [string map {\\ {}} $name] $next
        lappend port_resized "$name $master $next"
    }
}
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set offsets {}
foreach pin [port_register_clocks] {
    set arrival [rising_arrival $pin]
    if {$arrival ne ""} {
        lappend offsets [expr {$arrival - $mean}]
    }
}
puts [format "port registers: %d tree buffers sized up (%s); %d registers from %.3f to %.3f ns about the mean" \
    [llength $port_resized] [join $port_resized {, }] [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
