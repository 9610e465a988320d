# ------------------------------------------------------------------------------
# checks.tcl  Constraint, macro and supply checks of a placed stage
# ------------------------------------------------------------------------------
# Queries are wrapped, so that a constraint naming nothing is counted.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

set previous $::env(STAGE)
set mode     $::env(MODE)
source flow/open.tcl
set faults {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
foreach query $unmatched {
    lappend faults "matches nothing: $query"
}

set reports $build/reports
check_setup -verbose -unconstrained_endpoints > $reports/checks_${mode}_endpoints.txt
set file [open $reports/checks_${mode}_endpoints.txt]
set text [read $file]
close $file

# A forwarded clock's port is the source of its clock, not an endpoint
set sources {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend sources [get_full_name $source]
    }
}
# The flow's own constraints must time every endpoint. A sign-off mode may
# stop a clock (mbist stops the engine's gates), so its list is kept and an
# endpoint fails only if every sign-off mode leaves it untimed.
set loose [open $reports/checks_${mode}_unconstrained.txt w]
set listing 0
foreach line [split $text \n] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
    } elseif {$listing && [string match "  *" $line]} {
        set endpoint [string trim $line]
        if {$endpoint in $sources} {
            continue
        }
        puts $loose $endpoint
        if {$mode eq "flow"} {
            lappend faults "unconstrained endpoint $endpoint"
        }
    } else {
        set listing 0
    }
}
close $loose

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------
# Sign-off times every gate's enable in func. No constraint may disable an
# arc of a gate, and in the flow and func modes every enable must be timed.
# The mbist mode stops the engine's gates by case analysis, which leaves
# their enables constant.
source flow/clock_gates.tcl
set gate_names [lmap gate [clock_gates] { gate_name $gate }]
with_output_to_variable disabled {report_disabled_edges}
foreach line [split $disabled \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] in $gate_names && [lindex $words 3] ne "constant"} {
        lappend faults "clock gate arc disabled: $line"
    }
}
if {$mode in {flow func}} {
    set loose_pins [split [string trim [read [set handle [open $reports/checks_${mode}_unconstrained.txt]]]] \n][close $handle]
    foreach name $gate_names {
        if {"$name/GATE" in $loose_pins} {
            lappend faults "clock gate enable $name/GATE is not timed"
        }
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "macro $name is turned ([$inst getOrient])"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    lappend faults "no macro found"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend faults "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend faults "[expr {$open_supplies - 10}] more unconnected supply pins"
}
# Cells are not yet on rows after global placement, so the grid alone is
# checked here and the cell pins by their nets above.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "power grid $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set report [open $reports/checks_$mode.txt w]
foreach fault $faults {
    puts $report "FAIL $fault"
}
puts $report [expr {[llength $faults] ? "CHECKS FAIL" : "CHECKS PASS"}]
close $report
foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    puts "CHECKS FAIL ($mode)"
    exit 1
}
puts "CHECKS PASS ($mode)"
