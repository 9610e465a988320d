# ------------------------------------------------------------------------------
# views_sdc.tcl  Constraints of one mode at one corner
# ------------------------------------------------------------------------------
set mode $::env(VIEW_MODE)
source flow/views_open.tcl

# ------------------------------------------------------------------------------
# Reasons of the exceptions
# ------------------------------------------------------------------------------
# Each exception is caught on its way in with the comment above it in its
# source file, so that the written command can carry the same reason.
namespace eval ::reasons {
    variable calls {}
}

proc ::reasons::comment {file line} {
    set channel [open $file r]
    set lines [split [read $channel] \n]
    close $channel

    set found {}
    for {set number [expr {$line - 2}]} {$number >= 0} {incr number -1} {
        set text [string trim [lindex $lines $number]]
        if {$text eq "" || [string match {# ---*} $text]} {
            break
        }
        if {[string index $text 0] eq "#"} {
            set found [linsert $found 0 $text]
        } elseif {[llength $found]} {
            break
        }
    }
    return $found
}

proc ::reasons::names {words} {
    set names {}
    foreach word $words {
        foreach item $word {
            if {![regexp {^_[0-9a-f]+_p_} $item]} continue
            if {[catch {get_full_name $item} name]} {
                set name [get_name $item]
            }
            lappend names [string map {\\ ""} $name]
        }
    }
    return [lsort -unique $names]
}

proc ::reasons::flags {text} {
    set flags {}
    foreach {match flag} [regexp -all -inline {(?:^|\s)(-[a-z_]+)(?=\s|$)} $text] {
        lappend flags $flag
    }
    return [lsort -unique $flags]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing} {
    rename ::$command ::reasons::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set site {}
        for {set level [info frame]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [string match */constraints/* [dict get $frame file]]} {
                set site [list [dict get $frame file] [dict get $frame line]]
                break
            }
        }
        if {![llength $site]} {
            error "COMMAND outside the constraint files has no reason to carry over"
        }
        lappend ::reasons::calls [list COMMAND [::reasons::flags [join $args]] [::reasons::names $args] \
            [::reasons::comment {*}$site] [join $site :]]
        # The timer reads the caller's command text as a list to find the SDC
        # line, so this line must stay a plain list without an expansion.
        uplevel 1 [linsert $args 0 ::reasons::COMMAND]
    }]
}

# ------------------------------------------------------------------------------
# Constraints as sign-off reads them
# ------------------------------------------------------------------------------
source constraints/$mode.sdc
read_parasitics

foreach call $::reasons::calls {
    lassign $call command flags names comment site
    if {![llength $comment]} {
        error "$command at $site has no comment above it"
    }
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
# The budget rows of the port constraints, by their patterns
file mkdir $views/constraints
set groups [open $::env(VIEW_GROUPS) w]
foreach {patterns input output reference} $budgets {
    foreach port [get_ports $patterns] {
        puts $groups [join [list group $patterns [get_full_name $port]] \t]
    }
}
puts $groups end
close $groups

# ------------------------------------------------------------------------------
# Written constraints
# ------------------------------------------------------------------------------
set raw $views/constraints/${design}_${mode}_$corner.raw.sdc
write_sdc -no_timestamp -digits 6 $raw
set channel [open $raw r]
set lines [split [regsub -all {\\\n\s*} [read -nonewline $channel] { }] \n]
close $channel
file delete $raw

# Arrival of a reference pin at this corner, early and late
proc reference_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin"
    }
    return [list $early $late]
}

# Each port delay against a reference pin becomes a number against the clock
# edge: the budget plus the pin's late arrival for -max and its early arrival
# for -min, with the sign turned for outputs. Sign-off's timer takes the
# reference pin's arrival in the same way and gives such paths no clock
# reconvergence credit, so the number reproduces its figures. The arrivals
# belong to this corner, so each corner has its own file.
set written {}
set referenced 0
foreach line $lines {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> direction delay clock options pin objects]} {
        lassign [reference_arrival $clock $pin] early late
        set arrival [expr {"-max" in $options ? $late : $early}]
        set sign [expr {$direction eq "input" ? 1 : -1}]
        set line [format "set_%s_delay %.6f -clock \[get_clocks {%s}\] %s %s" \
            $direction [expr {$delay + $sign * $arrival}] $clock $options $objects]
        incr referenced
    } elseif {[string match {set_driving_cell *} $line]} {
        regsub { -library \S+} $line {} line
    } elseif {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_disable_timing) } \
            $line -> command]} {
        set names {}
        foreach group [regexp -all -inline -- {\{[^\}]*\}} $line] {
            lappend names {*}[string map {\\ ""} [string range $group 1 end-1]]
        }
        set reason {}
        foreach call $::reasons::calls {
            lassign $call called flags called_names comment site
            if {$called ne $command || $flags ne [::reasons::flags $line]} continue
            set missing [lmap name $names { if {$name in $called_names} continue; set name }]
            if {[llength $missing]} continue
            set reason $comment
            break
        }
        if {![llength $reason]} {
            error "no source exception matches the written line: $line"
        }
        lappend written {*}$reason
    }
    lappend written $line
}
if {!$referenced} {
    error "no port delay with a reference pin was written"
}

set target $views/constraints/${design}_${mode}_$corner.sdc
set channel [open $target w]
puts $channel [join $written \n]
close $channel
puts "views_sdc: $target, $referenced port delays against the clock edge, [llength $::reasons::calls] exceptions with their reasons"
