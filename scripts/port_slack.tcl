# ------------------------------------------------------------------------------
# port_slack.tcl  Worst slack of every budgeted port
# ------------------------------------------------------------------------------
source flow/settings.tcl
set mode    $::env(PORT_SLACK_MODE)
set corner  $::env(PORT_SLACK_CORNER)
set signoff $::env(PORT_SLACK_SIGNOFF)
set root    [file normalize $::env(PORT_SLACK_ROOT)]
set here    [pwd]

set layout     $signoff/layout/final.odb
set parasitics $signoff/parasitics/$corner.spef
foreach file [list $layout $parasitics $root/constraints/$mode.sdc] {
    if {![file isfile $file]} {
        error "port_slack: FAIL no file $file"
    }
}

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
# The libraries and the layout export are those that sign-off's timer reads
set process [lindex [split $corner _] 0]
set macro_lib_typ $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty [set macro_lib_$process]
read_db $layout

# The hierarchy divider of the SPEF is set while it is read, because the
# flat names of the layout hold slashes
proc read_parasitics {} {
    set channel [open $::parasitics r]
    set divider {}
    while {$divider eq "" && [gets $channel line] >= 0} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $channel
    if {$divider eq ""} {
        error "port_slack: FAIL $::parasitics has no DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef $::parasitics
    sta::set_path_divider /
}

read_parasitics

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------
# The port budgets count from the mean arrival of the built tree, which must
# see the wires, so the parasitics come first. They are read again after the
# constraints, because a load set after an arrival query is not seen until
# then.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
cd $root
source constraints/$mode.sdc
cd $here

foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
# The budget rows of the port constraints. Every pattern of a row must match a
# port, or the row times fewer ports than it names.
set report [open $::env(PORT_SLACK_OUT).part w]
puts $report "session\t$mode\t$corner"
puts $report "layout\t$layout"
puts $report "parasitics\t$parasitics"

set grouped {}
foreach {patterns input output reference} $budgets {
    foreach pattern $patterns {
        if {![llength [get_ports -quiet $pattern]]} {
            error "port_slack: FAIL the budget row {$patterns} of $mode: $pattern matches no port"
        }
    }
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        puts $report [join [list group $patterns $name [get_property $port direction]] \t]
        lappend grouped $port
    }
}

# ------------------------------------------------------------------------------
# Worst path of every port
# ------------------------------------------------------------------------------
# One path for each path group, so that a port timed against two clocks is
# judged on the worse one
foreach port [lsort -unique $grouped] {
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        set worst {}
        foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set start [get_full_name [get_property $path startpoint]]
                set end   [get_full_name [get_property $path endpoint]]
                set worst [list $slack [$path check_role] $start $end]
            }
        }
        if {[llength $worst]} {
            lassign $worst slack role start end
            puts $report [join [list port $name $delay [format %.6f $slack] $role $start $end] \t]
        } else {
            puts $report [join [list port $name $delay none] \t]
        }
    }
}
puts $report end
close $report
file rename -force $::env(PORT_SLACK_OUT).part $::env(PORT_SLACK_OUT)
puts "port_slack: $mode $corner, [llength [lsort -unique $grouped]] ports in [expr {[llength $budgets] / 4}] budget rows"
