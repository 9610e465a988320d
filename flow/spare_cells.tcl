# ------------------------------------------------------------------------------
# spare_cells.tcl  Spare cell clusters, made and placed on a grid
# ------------------------------------------------------------------------------
# Cluster centres in um as {column row x y}. Columns count from the west and
# rows from the south over the whole grid, so that every name is unique.
# The east region starts at the macros' halo, and the channels are the
# spans of the macro columns that no macro or blockage covers.
proc spare_grid {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_x [expr {[$core xMin] / $dbu}]
    set core_y [expr {[$core yMin] / $dbu}]
    set core_right [expr {[$core xMax] / $dbu}]
    set core_top [expr {[$core yMax] / $dbu}]

    set covered {}
    set logic_x $core_x
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set logic_x [expr {max($logic_x, [$box xMax] / $dbu + $::macro_halo)}]
            lappend covered [list [expr {[$box yMin] / $dbu - $::macro_halo}] [expr {[$box yMax] / $dbu + $::macro_halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend covered [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
    set channels {}
    set low $core_y
    foreach span [lsort -real -index 0 $covered] {
        lassign $span bottom top
        if {$bottom - $low > 2 * $::spare_clearance} {
            lappend channels [list $low $bottom]
        }
        set low [expr {max($low, $top)}]
    }
    if {$core_top - $low > 2 * $::spare_clearance} {
        lappend channels [list $low $core_top]
    }

    set sites {}
    lassign $::spare_east_grid columns rows
    set east_x [expr {$logic_x + $::spare_clearance}]
    set pitch_x [expr {($core_right - $east_x) / $columns}]
    set pitch_y [expr {($core_top - $core_y) / $rows}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            lappend sites [list [expr {$east_x + ($column + 0.5) * $pitch_x}] [expr {$core_y + ($row + 0.5) * $pitch_y}]]
        }
    }
    set pitch_x [expr {($logic_x - $core_x) / $::spare_channel_columns}]
    foreach channel $channels {
        set y [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
        for {set column 0} {$column < $::spare_channel_columns} {incr column} {
            lappend sites [list [expr {$core_x + ($column + 0.5) * $pitch_x}] $y]
        }
    }

    set xs [lsort -real -unique [lmap site $sites { format %.2f [lindex $site 0] }]]
    set ys [lsort -real -unique [lmap site $sites { format %.2f [lindex $site 1] }]]
    set grid {}
    foreach site $sites {
        lassign $site x y
        lappend grid [list [lsearch -exact $xs [format %.2f $x]] [lsearch -exact $ys [format %.2f $y]] $x $y]
    }
    return $grid
}

# Cells of one cluster in placement order, as {name master}
proc spare_members {index} {
    set members {}
    foreach {name master count} $::spare_mix {
        for {set n 0} {$n < $count} {incr n} {
            lappend members [list $name$n $master]
        }
    }
    if {$index % $::spare_gate_every == 0} {
        lappend members [list gate0 $::spare_gate]
    }
    lappend members [list tielo0 $::spare_tie]
    return $members
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Data, scan and enable pins go to the cluster's tie-low cell, so the flops
# stay in reset and no output toggles. Clock pins join the free-running clk
# before the tree is built, so that the tree balances them as sinks.
proc create_spare_cells {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock [$block findNet $::spare_clock_net]
    if {$clock eq "NULL"} {
        error "no net $::spare_clock_net for the spare clock pins"
    }
    set index 0
    set created 0
    foreach site [spare_grid] {
        lassign $site column row
        set prefix spare_${column}_${row}_
        set tie [odb::dbNet_create $block ${prefix}tie]
        set insts {}
        foreach member [spare_members $index] {
            lassign $member name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name for spare $prefix$name"
            }
            set inst [odb::dbInst_create $block $master $prefix$name]
            lappend insts $inst
            incr created
        }
        foreach inst $insts {
            set master [[$inst getMaster] getName]
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type eq "POWER" || $type eq "GROUND"} {
                    continue
                }
                if {$master eq $::spare_tie && [$iterm isOutputSignal]} {
                    $iterm connect $tie
                } elseif {$master eq "sg13g2_antennanp" || ![$iterm isInputSignal]} {
                    continue
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect $tie
                }
            }
            # Repair and the tree builder may use the flops and the clock
            # gate as sinks, and must leave the rest as made
            if {$master ne $::spare_gate && ![string match *dfr* $master]} {
                $inst setDoNotTouch 1
            }
        }
        $tie setDoNotTouch 1
        incr index
    }
    global_connect
    puts "spare cells: $index clusters, $created cells"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each cluster fills spare_cluster_rows rows about its centre, left to right,
# and is fixed there, so no later placement moves it.
proc place_spare_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> column row]} {
            dict lappend clusters "$column $row" $inst
        }
    }
    if {![dict size $clusters]} {
        error "no spare cells in the netlist"
    }
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        list [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] [expr {[lindex [$row getOrigin] 0] + [$row getSiteCount] * [$row getSpacing]}] \
            [$row getOrient] [$row getSpacing] [[$row getSite] getHeight]
    }]]

    set placed 0
    foreach site [spare_grid] {
        lassign $site column row x y
        if {![dict exists $clusters "$column $row"]} {
            error "spare cluster $column $row is missing from the netlist"
        }
        set insts [dict get $clusters "$column $row"]
        dict unset clusters "$column $row"

        set total 0
        set widest 0
        foreach inst $insts {
            incr total [[$inst getMaster] getWidth]
            set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
        }
        set width [expr {int(ceil(double($total) / $::spare_cluster_rows)) + $widest}]
        set centre_x [expr {round($x * $dbu)}]
        set centre_y [expr {round($y * $dbu)}]

        # Rows about the centre that span the cluster
        set candidates {}
        foreach entry $rows {
            lassign $entry row_y row_left row_right
            if {$row_left <= $centre_x - $width && $row_right >= $centre_x + $width} {
                lappend candidates $entry
            }
        }
        set height [lindex $candidates 0 5]
        set first -1
        set best ""
        for {set i 0} {$i + $::spare_cluster_rows <= [llength $candidates]} {incr i} {
            set bottom [lindex $candidates $i 0]
            set top [lindex $candidates [expr {$i + $::spare_cluster_rows - 1}] 0]
            if {$top - $bottom != ($::spare_cluster_rows - 1) * $height} {
                continue
            }
            set offset [expr {abs(($bottom + $top + $height) / 2 - $centre_y)}]
            if {$best eq "" || $offset < $best} {
                set best $offset
                set first $i
            }
        }
        if {$first < 0} {
            error "no $::spare_cluster_rows adjacent rows at spare cluster $column $row"
        }

        set slot 0
        foreach entry [lrange $candidates $first [expr {$first + $::spare_cluster_rows - 1}]] {
            lassign $entry row_y row_left row_right orient spacing
            set left [expr {$row_left + (($centre_x - $width / 2 - $row_left) / $spacing) * $spacing}]
            set cursor $left
            while {$slot < [llength $insts] && ($cursor == $left || $cursor - $left + [[[lindex $insts $slot] getMaster] getWidth] <= $width)} {
                set inst [lindex $insts $slot]
                $inst setOrient $orient
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                incr cursor [[$inst getMaster] getWidth]
                incr slot
                incr placed
            }
        }
        if {$slot < [llength $insts]} {
            error "spare cluster $column $row does not fit in $::spare_cluster_rows rows"
        }
    }
    if {[dict size $clusters]} {
        error "spare cells off the grid: [dict keys $clusters]"
    }
    puts "spare cells: $placed placed on the grid and fixed"
}
