# ------------------------------------------------------------------------------
# power.tcl  Rails, straps, trunks and macro hookup
# ------------------------------------------------------------------------------
set previous 2_3_pins
source flow/open.tcl
source $build/taps.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_width [expr {[$core dx] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# The straps sit half a pitch off a grid of W/strap_count. With a count that
# is a multiple of 6 the trunks at W/6, W/2 and 5W/6 lie on that grid, so
# straps and trunks never meet.
set strap_pitch [expr {$core_width / $strap_count}]
set strap_pair  [expr {2 * $strap_width + $strap_spacing}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2 - $strap_pair / 2}]

# The offset places the centre of the first trunk. The floorplan gives the
# trunk places, which are those of the settings on the kept outline.
set core_x      [expr {[$core xMin] / double($dbu)}]
set trunk_pitch [expr {[lindex $tap_x 1] - [lindex $tap_x 0]}]
add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_width -spacing $trunk_spacing \
    -pitch $trunk_pitch -offset [expr {[lindex $tap_x 0] - $core_x}] \
    -number_of_straps 3 -extend_to_boundary

# Metal5 straps join the trunks to the straps. Without them the lateral
# current from each trunk runs along the Metal1 rails.
set m5_spacing [expr {$row_height - $core_m5_width}]
add_pdn_stripe -grid core -layer Metal5 -width $core_m5_width -spacing $m5_spacing \
    -pitch $core_m5_pitch -offset [expr {$row_height / 2}]

# No regular strap falls on the rows in the gap between the macro columns.
# With Metal5 in the grid pdngen no longer repairs them and drops the rows
# instead, so the gap gets a strap pair of its own.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend boxes [$inst getBBox]
    }
}
set west_x   [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set gap_low  [$core xMin]
set gap_high [$core xMax]
foreach box $boxes {
    if {[$box xMin] == $west_x} {
        set gap_low [expr {max($gap_low, [$box xMax])}]
    } else {
        set gap_high [expr {min($gap_high, [$box xMin])}]
    }
}
set gap_centre [expr {(($gap_low + $gap_high) / 2.0 - [$core xMin]) / $dbu}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $core_width -offset [expr {$gap_centre - ($strap_width + $strap_spacing) / 2}] \
    -number_of_straps 1

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# Metal5 straps cross the Metal4 supply pins (VDD!, VDDARRAY!, VSS!) of every
# macro, so each pin takes vias at every crossing
define_pdn_grid -name macros -macro -cells $macro_master -halo 0
add_pdn_stripe -grid macros -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ------------------------------------------------------------------------------
# Trunk stacks
# ------------------------------------------------------------------------------
# pdngen also stacks every rail up to the trunks. Those stacks drove the trunk
# current along the Metal1 rails beside the taps, past their EM limit, so they
# are removed. The trunks then feed the Metal5 straps only, and the rails take
# their current from the thin straps.
set tech       [ord::get_db_tech]
set rail_layer [$tech findLayer Metal1]
set top_layer  [$tech findLayer TopMetal1]
set rail_dbu   [expr {round($rail_width * $dbu)}]
set trunk_dbu  [expr {round($trunk_width * $dbu)}]
set strap_dbu  [expr {round($core_m5_width * $dbu)}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set trunks {}
    set rails  {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[$box getTechLayer] eq $top_layer && [$box getDX] == $trunk_dbu} {
                lappend trunks [list [$box xMin] [$box xMax]]
            } elseif {[$box getTechLayer] eq $rail_layer && [$box getDY] == $rail_dbu} {
                dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] 1
            }
        }
    }

    set removed 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] in [list $rail_layer $top_layer]} {
                continue
            }
            if {[$box getDY] >= $strap_dbu || ![dict exists $rails [expr {([$box yMin] + [$box yMax]) / 2}]]} {
                continue
            }
            foreach trunk $trunks {
                if {[$box xMin] >= [lindex $trunk 0] && [$box xMax] <= [lindex $trunk 1]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
    puts "$name: $removed shapes of rail stacks removed under [llength $trunks] trunks"
}

# ------------------------------------------------------------------------------
# Landings under the tap ends
# ------------------------------------------------------------------------------
source flow/power_landing.tcl

# ------------------------------------------------------------------------------
# Tap pins
# ------------------------------------------------------------------------------
# The chip feeds each rail at both ends of its three trunks, so each supply
# net has one pin whose ports are those six landings.
set die [$block getDieArea]
set tap_dbu   [expr {round($tap_length * $dbu)}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $top_layer || [$box getDX] != $trunk_dbu} {
                continue
            }
            incr count
            foreach {low high} [list [$die yMin] [expr {[$die yMin] + $tap_dbu}] [expr {[$die yMax] - $tap_dbu}] [$die yMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $top_layer [$box xMin] $low [$box xMax] $high
                $pin setPlacementStatus FIRM
            }
        }
    }
    if {$count != 3} {
        error "$name has $count trunks, not 3"
    }
}

# Taps against W/6, W/2 and 5W/6
set step [expr {$trunk_width + $trunk_spacing}]
foreach name {VSS VDD} shift [list 0 $step] {
    set centres {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box getDX] == $trunk_dbu} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    foreach centre [lsort -real $centres] tap $tap_x fraction [list [expr {1 / 6.0}] 0.5 [expr {5 / 6.0}]] {
        set share [expr {($centre - $core_x) / $core_width}]
        puts [format "%s trunk at x %.2f um, %.4f of the core width" $name $centre $share]
        if {abs($centre - $tap - $shift) > 0.005 || abs($share - $fraction) > 0.01} {
            error [format "%s trunk at x %.2f, not at %.2f or not within 1%% of %.4f W" $name $centre [expr {$tap + $shift}] $fraction]
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_4_power.odb
