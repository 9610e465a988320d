# ------------------------------------------------------------------------------
# power_landing.tcl  Wide Metal5 landings under the tap ends
# ------------------------------------------------------------------------------
# Sourced by power.tcl after pdngen. At each end of every trunk the first
# Metal5 strap of the trunk's net is widened to landing_width, and its TopVia1
# array onto the trunk is drawn again over the new width.

set metal4      [$tech findLayer Metal4]
set metal5      [$tech findLayer Metal5]
set macro_dbu   [expr {round($macro_m5_width * $dbu)}]
set core_dbu    [expr {round($core_m5_width * $dbu)}]
set landing_dbu [expr {round($landing_width * $dbu)}]
set clearance   [expr {round($landing_clearance * $dbu)}]

# ------------------------------------------------------------------------------
# Straps nearest the trunk ends
# ------------------------------------------------------------------------------
set pieces {}
set landed {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set trunks   {}
    set straps   {}
    set top_vias {}
    set hookups  {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                lassign [$sbox getViaXY] x y
                if {[$via getBottomLayer] eq $metal5 && [$via getTopLayer] eq $top_layer} {
                    dict set top_vias "$x $y" $sbox
                } elseif {[$via getBottomLayer] eq $metal4 && [$via getTopLayer] eq $metal5} {
                    lappend hookups [list $x $y $sbox]
                }
            } elseif {[$sbox getTechLayer] eq $top_layer && [$sbox getDX] == $trunk_dbu} {
                lappend trunks $sbox
            } elseif {[$sbox getTechLayer] eq $metal5 && [$sbox getDY] in [list $macro_dbu $core_dbu]} {
                lappend straps [list $swire $sbox]
            }
        }
    }

    # A trunk over the macro columns lands on the macro straps, which take
    # most of its current. The east trunk lands on the core straps.
    foreach trunk $trunks {
        set centre [expr {([$trunk xMin] + [$trunk xMax]) / 2}]
        set crossing {}
        foreach strap $straps {
            set sbox [lindex $strap 1]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {[$sbox xMin] < [$trunk xMin] && [$sbox xMax] > [$trunk xMax] && [dict exists $top_vias "$centre $y"]} {
                lappend crossing $strap
            }
        }
        set macro_straps [lmap strap $crossing {expr {[[lindex $strap 1] getDY] == $macro_dbu ? $strap : [continue]}}]
        if {[llength $macro_straps]} {
            set crossing $macro_straps
        }

        foreach end {south north} {
            set chosen {}
            foreach strap $crossing {
                set sbox [lindex $strap 1]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                set distance [expr {$end eq "south" ? $y - [$trunk yMin] : [$trunk yMax] - $y}]
                if {![llength $chosen] || $distance < [lindex $chosen 0]} {
                    set chosen [list $distance $strap $y]
                }
            }
            if {![llength $chosen]} {
                error "power_landing: no $name strap under the $end end of the trunk at x [expr {double($centre) / $dbu}]"
            }
            lassign $chosen distance strap y
            lassign $strap swire sbox

            # A macro strap is widened out to the first Via4 hookup on each
            # side, so that the hookups take the landing current directly. A
            # core strap is widened under the trunk only, because its narrow
            # ends then limit the current that the landing draws.
            set low  [$trunk xMin]
            set high [$trunk xMax]
            set west {}
            set east {}
            foreach hookup $hookups {
                lassign $hookup x hookup_y via_box
                if {$hookup_y != $y || $x < [$sbox xMin] || $x > [$sbox xMax]} {
                    continue
                }
                if {$x < $centre && ($west eq {} || $x > [lindex $west 0])} {
                    set west $hookup
                }
                if {$x > $centre && ($east eq {} || $x < [lindex $east 0])} {
                    set east $hookup
                }
            }
            if {$west ne {}} {
                set low [[lindex $west 2] xMin]
            }
            if {$east ne {}} {
                set high [[lindex $east 2] xMax]
            }
            if {$sbox in $landed} {
                error "power_landing: the $name strap at y [expr {double($y) / $dbu}] lies under two trunk ends"
            }
            lappend landed $sbox
            set kind [expr {[$sbox getDY] == $macro_dbu ? "macro" : "core"}]
            lappend pieces [list $distance $name $end $kind $swire $sbox $low $high [dict get $top_vias "$centre $y"]]
        }
    }
}

# ------------------------------------------------------------------------------
# Room for each landing
# ------------------------------------------------------------------------------
set supply_shapes {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $metal5} {
                dict set supply_shapes $sbox [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

# The landing grows towards the die edge, nearest strap first, into the room
# that the other Metal5 supply shapes leave
set die [$block getDieArea]
set landings {}
foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece _ name end kind swire sbox low high top_via
    set below [$die yMin]
    set above [$die yMax]
    dict for {other box} $supply_shapes {
        lassign $box x1 y1 x2 y2
        if {$other eq $sbox || $x2 <= $low - $clearance || $x1 >= $high + $clearance} {
            continue
        }
        if {$y2 <= [$sbox yMin]} {
            set below [expr {max($below, $y2)}]
        } elseif {$y1 >= [$sbox yMax]} {
            set above [expr {min($above, $y1)}]
        }
    }
    set lowest  [expr {$below + $clearance}]
    set highest [expr {$above - $clearance}]
    set strap_dy [$sbox getDY]
    if {$end eq "south"} {
        set bottom [expr {max([$sbox yMin] - $landing_dbu + $strap_dy, $lowest)}]
        set top    [expr {min($bottom + $landing_dbu, $highest)}]
    } else {
        set top    [expr {min([$sbox yMax] + $landing_dbu - $strap_dy, $highest)}]
        set bottom [expr {max($top - $landing_dbu, $lowest)}]
    }
    if {$top - $bottom < $landing_dbu} {
        error "power_landing: only [expr {double($top - $bottom) / $dbu}] um of room for the $name landing at the $end end, x [expr {double($low) / $dbu}]"
    }

    # Strap split into its narrow ends and the landing
    set shape_type [$sbox getWireShapeType]
    lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] strap_low strap_bottom strap_high strap_top
    dict unset supply_shapes $sbox
    odb::dbSBox_destroy $sbox
    foreach box [list [list $strap_low $strap_bottom $low $strap_top] [list $low $bottom $high $top] \
                     [list $high $strap_bottom $strap_high $strap_top]] {
        set new_box [odb::dbSBox_create $swire $metal5 {*}$box $shape_type]
        dict set supply_shapes $new_box $box
    }
    lappend landings [list $name $end $kind $swire $top_via $low $bottom $high $top]
}

# ------------------------------------------------------------------------------
# TopVia1 arrays over the landings
# ------------------------------------------------------------------------------
set landing_cuts {}
foreach landing $landings {
    lassign $landing name end kind swire top_via low bottom high top
    set height [expr {$top - $bottom}]
    set params [[$top_via getBlockVia] getViaParams]
    set cut    [$params getYCutSize]
    set space  [$params getYCutSpacing]
    set rows   [expr {($height - 2 * [$params getXBottomEnclosure] + $space) / ($cut + $space)}]
    set columns [$params getNumCutCols]
    set via_name [format "via5_6_%d_%d_%d_%d_%d_%d" $trunk_dbu $height $rows $columns \
        [expr {[$params getXCutSize] + [$params getXCutSpacing]}] [expr {$cut + $space}]]
    set via [$block findVia $via_name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $via_name]
        $params setNumCutRows $rows
        $params setYBottomEnclosure [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
        $via setViaParams $params
    }
    lassign [$top_via getViaXY] x _
    set via_type [$top_via getWireShapeType]
    odb::dbSBox_destroy $top_via
    odb::dbSBox_create $swire $via $x [expr {($bottom + $top) / 2}] $via_type

    set cuts [expr {$rows * $columns}]
    lappend landing_cuts $cuts
    puts [format "power_landing: %s %-5s %-5s x %8.2f to %8.2f  y %8.2f to %8.2f  TopVia1 %d x %d = %d cuts" \
        $name $end $kind [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] \
        [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $rows $columns $cuts]
}

# Every landing must hold the tap current
set fewest [tcl::mathfunc::min {*}$landing_cuts]
if {[llength $landings] != 12 || $fewest < $landing_min_cuts} {
    error "power_landing: [llength $landings] landings, fewest $fewest TopVia1 cuts, need 12 with at least $landing_min_cuts"
}
puts "power_landing: [llength $landings] landings, at least $fewest TopVia1 cuts each"
