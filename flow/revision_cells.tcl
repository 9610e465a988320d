# ------------------------------------------------------------------------------
# revision_cells.tcl  Revision tie pairs placed side by side
# ------------------------------------------------------------------------------
# The open tie of each pair has no net, so the placer puts it anywhere. Each
# pair is put on a legal site where the placer left the tie in use, the open
# one abutting it, and both are fixed, so that a later flip of the bit moves
# only the wiring beside the pair.
proc place_revision_cells {} {
    set block [ord::get_db_block]
    set pairs [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $::revision_cell_pattern $name -> bit side]} {
            dict set pairs $bit $side $inst
        }
    }
    if {[dict size $pairs] != $::revision_bits} {
        error "revision cells: [dict size $pairs] pairs found, $::revision_bits expected"
    }

    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            lappend fixed [$inst getBBox]
        }
    }
    set rows [lmap row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        list $row_y $row_x [expr {$row_x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient] [$row getSpacing] \
            [[$row getSite] getHeight]
    }]

    foreach bit [lsort -integer [dict keys $pairs]] {
        if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
            error "revision cells: bit $bit lacks a tie of its pair"
        }
        set used ""
        foreach side {high low} {
            set inst [dict get $pairs $bit $side]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                    if {$used ne ""} {
                        error "revision cells: both ties of bit $bit drive a load"
                    }
                    set used $inst
                }
            }
        }
        if {$used eq ""} {
            error "revision cells: no tie of bit $bit drives a load"
        }
        set open [expr {$used eq [dict get $pairs $bit high] ? [dict get $pairs $bit low] : [dict get $pairs $bit high]}]
        set width [expr {[[$used getMaster] getWidth] + [[$open getMaster] getWidth]}]
        lassign [$used getLocation] want_x want_y

        # Nearest row that holds the pair clear of fixed cells, rows taken
        # by their distance from the placer's site
        set best ""
        foreach row [lsort -real -index 0 [lmap row $rows { list [expr {abs([lindex $row 0] - $want_y)}] {*}$row }]] {
            lassign $row distance row_y row_left row_right orient spacing height
            if {$best ne "" && $distance >= [lindex $best 0]} {
                break
            }
            set near [lmap box $fixed {
                if {$row_y < [$box yMax] && [$box yMin] < $row_y + $height} { set box } else continue
            }]
            for {set step 0} {$step < 400} {incr step} {
                foreach direction {1 -1} {
                    set x [expr {$row_left + (($want_x - $row_left) / $spacing + $direction * $step) * $spacing}]
                    if {$x < $row_left || $x + $width > $row_right} {
                        continue
                    }
                    set clear 1
                    foreach box $near {
                        if {$x < [$box xMax] && [$box xMin] < $x + $width} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        set cost [expr {abs($x - $want_x) + $distance}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $x $row_y $orient]
                        }
                        break
                    }
                }
                if {$best ne "" && $distance + $step * $spacing >= [lindex $best 0]} {
                    break
                }
            }
        }
        if {$best eq ""} {
            error "revision cells: no free site for the pair of bit $bit"
        }
        lassign $best cost x y orient
        foreach inst [list $used $open] {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend fixed [$inst getBBox]
            incr x [[$inst getMaster] getWidth]
        }
    }
    puts "revision cells: [dict size $pairs] tie pairs placed side by side and fixed"
}
