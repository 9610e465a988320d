# ------------------------------------------------------------------------------
# power_estimate.tcl  Power of a stage with the workload's activity
# ------------------------------------------------------------------------------
source flow/settings.tcl
set build $::env(FLOW_DIR)
set stage $::env(STAGE)

# ------------------------------------------------------------------------------
# Stage at the typical corner
# ------------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $cell_lib_typ
read_liberty $macro_lib_typ
read_def $build/$stage.def
read_sdc constraints/func.sdc
source $rc_settings
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Groups as sign-off takes them
# ------------------------------------------------------------------------------
set groups [open $::env(POWER_GROUPS) w]
foreach inst [all_registers -cells] {
    puts $groups "GROUP sequential [string map {\\ {}} [get_full_name $inst]]"
}
set clock_nets [get_nets {clk tck}]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        puts $groups "GROUP clock [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]"
        lappend clock_nets {*}[get_nets -quiet -of_objects $pin]
    }
}
close $groups

# ------------------------------------------------------------------------------
# Clock nets before the tree
# ------------------------------------------------------------------------------
# Every pin of a clock net takes the slew of the built tree. Without the
# tree a gate or the clock port drives all its sinks, whose slews then reach
# 1.5 ns at the median and 13 ns at most, past the power tables. Each gated
# net keeps its wire and pin capacitance on the gate.
set tree_built [expr {$stage ni {3_1_place 3_2_scan_stitch 3_3_place_detail}}]
if {!$tree_built} {
    set_assigned_transition $power_clock_slew [get_pins -of_objects $clock_nets]
    puts "power_estimate: [llength $clock_nets] clock nets at $power_clock_slew ns"
}

# The timer gives every pin on a clock source's net the clock's own rate,
# whatever activity is set there, and the workload holds tck still, so the
# test clock goes. The core clocks stay, at the workload's own rate, because
# the timer stops when it carries activity through cells with no clock.
delete_clock [get_clocks tck]

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------
# Lines of the form: set "::so::activity(NAME)" {DENSITY DUTY}, with dots for
# every level and the density in transitions per second. The names carry
# Tcl's escapes (\[ \] \$), so they are read back through subst. Taken raw,
# they left every register with an index on the timer's own activity.
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        set activity([subst -nocommands -novariables $name]) [list [expr {$density * 1e-9}] $duty]
    }
}
close $file

# A tie output that the activity does not name would count as an input
# toggling at the timer's default rate
foreach {master level} $tie_cells {
    set ties [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $ties]} {
        set_power_activity -pins [get_pins -of_objects $ties -filter {direction == output}] -density 0 -duty $level
    }
}

set pins 0
set found 0
set missing [open $::env(POWER_MISSING) w]
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists activity($name)]} {
        puts $missing $name
        continue
    }
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr found
}
close $missing

foreach port [get_ports -filter {direction == input}] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}

# Registers, clock gates and macros keep their names from synthesis on, so
# nearly all their pins must be found. Spare cells are in no workload.
set kept_cells [all_registers -cells]
foreach pattern $clock_gate_cells {
    lappend kept_cells {*}[get_cells -quiet -filter "ref_name =~ $pattern" *]
}
lappend kept_cells {*}[get_cells -filter "ref_name == $macro_master" *]
set kept_names [dict create]
foreach pin [get_pins -of_objects $kept_cells] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![string match spare_* $name]} {
        dict set kept_names $name [info exists activity($name)]
    }
}
set kept [dict size $kept_names]
set kept_found [tcl::mathop::+ {*}[dict values $kept_names]]
puts [format "power_estimate: %d of %d pins annotated, %d of %d pins of registers, clock gates and macros" \
    $found $pins $kept_found $kept]
if {$kept_found < $power_annotated_min * $kept} {
    error "power_estimate: the activity names too few pins of registers, clock gates and macros"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set slews [lsort -real [lmap pin [all_registers -clock_pins] {get_property $pin slew_max}]]
puts [format "power_estimate: register clock pin slew median %.3f ns, largest %.3f ns" \
    [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews end]]

report_power -digits 4
report_power -instances [get_cells *] -digits 6 -format json > $::env(POWER_JSON)
