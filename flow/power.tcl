# ------------------------------------------------------------------------------
# power.tcl  Rails, straps, trunks and macro hookup
# ------------------------------------------------------------------------------
set previous 2_3_pins
source flow/open.tcl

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

set trunk_pair [expr {2 * $trunk_width + $trunk_spacing}]
add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_width -spacing $trunk_spacing \
    -pitch [expr {$core_width / 3}] -offset [expr {$core_width / 6 - $trunk_pair / 2}] \
    -number_of_straps 3 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# Metal5 straps cross the Metal4 supply pins (VDD!, VDDARRAY!, VSS!) of every
# macro, so each pin takes vias at every crossing. Metal5 carries no straps
# outside the macros: the rails are stacked straight up to TopMetal1, and the
# window and broadcast buses keep the Metal5 tracks of the logic region.
define_pdn_grid -name macros -macro -cells $macro_master -halo 0
add_pdn_stripe -grid macros -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ------------------------------------------------------------------------------
# Tap pins
# ------------------------------------------------------------------------------
# The chip feeds each rail at both ends of its three trunks, so the block's
# supply pins are those six landings per rail and nothing else.
set die [$block getDieArea]
set trunk_dbu [expr {round($trunk_width * $dbu)}]
set tap_dbu   [expr {round($tap_length * $dbu)}]
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box getDX] != $trunk_dbu} {
                continue
            }
            set bterm [odb::dbBTerm_create $net ${name}_[incr count]]
            $bterm setSigType [$net getSigType]
            $bterm setIoType INOUT
            foreach {low high} [list [$die yMin] [expr {[$die yMin] + $tap_dbu}] [expr {[$die yMax] - $tap_dbu}] [$die yMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [$box xMin] $low [$box xMax] $high
                $pin setPlacementStatus FIRM
            }
        }
    }
    if {$count != 3} {
        error "$name has $count trunks, not 3"
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_4_power.odb
