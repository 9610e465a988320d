# ------------------------------------------------------------------------------
# clock_timing.tcl  Clock arrival at every register clock pin
# ------------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
}
read_def $::env(CHECK_DEF)

if {$::env(CHECK_SPEF) ne "" && [file exists $::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "spef $::env(CHECK_SPEF)"
} else {
    source $rc_settings
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
set report [open $::env(CHECK_REPORT) w]
puts $report "parasitics $parasitics"
puts $report "liberty [join [lmap library $::env(CHECK_LIBERTY) { file tail $library }] { }]"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $name -clock_pins -rise_clock $name]
    puts $report "clock $name sinks [llength $sinks] generated [get_property $clock is_generated]"
    foreach pin $sinks {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        puts $report "sink $name [get_full_name $pin] $early $late"
    }
}
puts $report "end"
close $report

report_clock_latency
report_clock_skew
