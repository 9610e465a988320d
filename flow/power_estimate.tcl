# ------------------------------------------------------------------------------
# power_estimate.tcl  Placed power with the workload's pin activity
# ------------------------------------------------------------------------------
# Cells take the typical corner, as sign-off's power run does. Pins without
# an activity of the workload keep the timer's propagated value, and the clock
# tree, which is not built yet, is left out.
source flow/settings.tcl
set build $::env(FLOW_DIR)
set_thread_count $threads
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $build/$::env(STAGE).odb
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Instance names of the activity file use dots for every level
set block [ord::get_db_block]
set names [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set names [string map {/ .} $name] $name
}

# Lines of the form: set "::so::activity(INSTANCE.PIN)" {DENSITY DUTY}, with
# the density in transitions per second
set found 0
set missed 0
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {![regexp {activity\((.+)\.([^.]+)\)" \{(\S+) (\S+)\}} $line -> instance pin density duty]} {
        continue
    }
    set instance [string map {\\$ $} $instance]
    if {![dict exists $names $instance]} {
        incr missed
        continue
    }
    set target [get_pins -quiet "[dict get $names $instance]/$pin"]
    if {![llength $target]} {
        incr missed
        continue
    }
    set_power_activity -pins $target -density [expr {$density * 1e-9}] -duty $duty
    incr found
}
close $file
puts "power_estimate: $found pins annotated, $missed pins of the activity file not in this layout"

report_power
report_power -instances [get_cells *] -format json > $::env(POWER_JSON)
