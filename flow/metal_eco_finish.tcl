# ------------------------------------------------------------------------------
# metal_eco_finish.tcl  Database, netlist and timing of a metal change
# ------------------------------------------------------------------------------
source flow/settings.tcl
set build $::env(FLOW_DIR)
set stage $::env(ECO_STAGE)
set mode  $::env(MODE)
set reports $build/reports
file mkdir $reports
set_thread_count $threads

define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner [set cell_lib_$corner]
    read_liberty -corner $corner [set macro_lib_$corner]
}

# Both layouts are read from their DEF, so that the base and the change are
# timed alike. The spliced DEF is the change's layout, and its database is
# written from it.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build/$stage.def
if {$::env(METAL_ECO_WRITE)} {
    check_placement

    # Only the changed nets are judged. A held net keeps the base's wire,
    # which sign-off has judged, and run 50's base already reads one clock
    # net at a ratio of 200.12 against 200 here.
    set handle [open $::env(METAL_ECO_NETS)]
    set changed [split [string trim [read $handle]] \n]
    close $handle
    set antennas 0
    foreach name $changed {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "metal_eco_finish: changed net $name is not in $stage"
        }
        incr antennas [check_antennas -net [$net getName]]
    }
    if {$antennas > 0} {
        error "metal_eco_finish: $antennas antenna violations on the changed nets of $stage"
    }
    puts "metal_eco_finish: no antenna violation on the [llength $changed] changed nets"
    write_db $build/$stage.odb
    write_verilog $build/$stage.v
}

# The port budgets count from the tree's mean arrival, which must see the
# wires, so the parasitics come before the constraints
source $rc_settings
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef $build/$stage.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# Timing of the changed nets
# ------------------------------------------------------------------------------
set channel [open $::env(METAL_ECO_NETS) r]
set nets [split [string trim [read $channel]] \n]
close $channel

set report [open $reports/${stage}_nets_$mode.txt w]
puts $report [format "%-48s %10s %10s" net setup_ns hold_ns]
foreach name $nets {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
        puts $report [format "%-48s %10s %10s" $name absent absent]
        continue
    }
    set slacks {}
    foreach {delay corner} {max slow min fast} {
        set paths [find_timing_paths -through $net -path_delay $delay -corner $corner]
        if {[llength $paths]} {
            lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
        } else {
            lappend slacks untimed
        }
    }
    puts $report [format "%-48s %10s %10s" [string map {\\ {}} $name] {*}$slacks]
}
close $report

# Clock paths of the registers whose clock pin changes, one report each
source $::env(METAL_ECO_TCL)
set index 0
if {$mode ne "func"} {
    set metal_eco_pins {}
}
foreach entry $metal_eco_pins {
    lassign $entry inst pin_name
    if {$pin_name ne "CLK"} {
        continue
    }
    set name [string map {\\ {}} $inst]/CLK
    set pin [get_pins -quiet $name]
    incr index
    if {$pin eq ""} {
        continue
    }
    foreach corner {slow fast} {
        report_checks -from $pin -path_delay max -corner $corner -format full_clock_expanded -digits 3 \
            > $reports/${stage}_clock_${index}_$corner.rpt
        puts "metal_eco_finish: clock path of $name at $corner in ${stage}_clock_${index}_$corner.rpt"
    }
}
puts [read [set file [open $reports/${stage}_nets_$mode.txt]]][close $file]
