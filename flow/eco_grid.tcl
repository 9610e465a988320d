# ------------------------------------------------------------------------------
# eco_grid.tcl  Wider Metal5 straps at the trunk ends
# ------------------------------------------------------------------------------
# Current that enters a trunk at a south or north tap leaves it mostly through
# the first macro strap of its net, into the first Via4 hookup on either side.
# If the macro joins its supply ports internally, that 4 um piece carries over
# 70% of its DC limit. Each such piece is widened from the hookup on one side
# of the trunk to the hookup on the other, and its TopVia1 array is redrawn to
# the new width.
#
# A wider piece draws more of the trunk current, so 6 um still left 61%. The
# piece grows towards the die edge into the room that the Metal5 supply shapes
# leave, outermost strap first, and stays under the 10 um of the wide-metal
# spacing rule.
set eco_strap_width 9.0

set tech        [ord::get_db_tech]
set metal4      [$tech findLayer Metal4]
set metal5      [$tech findLayer Metal5]
set top_metal   [$tech findLayer TopMetal1]
set strap_dbu   [expr {round($macro_m5_width * $dbu)}]
set trunk_dbu   [expr {round($trunk_width * $dbu)}]
set wide_dbu    [expr {round($eco_strap_width * $dbu)}]

# Metal5 spacing to the wide piece, with room for the wide-metal rule
set clearance   [expr {round(0.6 * $dbu)}]

# ------------------------------------------------------------------------------
# Pieces by query
# ------------------------------------------------------------------------------
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macro_boxes [$inst getBBox]
    }
}

set pieces {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set trunks {}
    set straps {}
    set top_vias {}
    set hookups {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                set bottom [$via getBottomLayer]
                set top    [$via getTopLayer]
                lassign [$sbox getViaXY] x y
                if {$bottom eq $metal5 && $top eq $top_metal} {
                    dict set top_vias "$x $y" $sbox
                } elseif {$bottom eq $metal4 && $top eq $metal5} {
                    lappend hookups [list $x $y $sbox]
                }
            } elseif {[$sbox getTechLayer] eq $top_metal && [$sbox getDX] == $trunk_dbu} {
                lappend trunks $sbox
            } elseif {[$sbox getTechLayer] eq $metal5 && [$sbox getDY] == $strap_dbu} {
                lappend straps [list $swire $sbox]
            }
        }
    }

    foreach trunk $trunks {
        set centre [expr {([$trunk xMin] + [$trunk xMax]) / 2}]

        # Macros under the trunk, nearest the south and north ends
        set crossed {}
        foreach box $macro_boxes {
            if {[$box xMin] < [$trunk xMin] && [$box xMax] > [$trunk xMax]} {
                lappend crossed $box
            }
        }
        if {![llength $crossed]} {
            continue
        }
        set crossed [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $crossed]
        foreach {box end} [list [lindex $crossed 0] south [lindex $crossed end] north] {
            set chosen {}
            foreach strap $straps {
                set sbox [lindex $strap 1]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                if {[$sbox xMin] < [$trunk xMin] && [$sbox xMax] > [$trunk xMax]
                    && $y > [$box yMin] && $y < [$box yMax] && [dict exists $top_vias "$centre $y"]} {
                    set distance [expr {$end eq "south" ? $y - [$box yMin] : [$box yMax] - $y}]
                    if {![llength $chosen] || $distance < [lindex $chosen 0]} {
                        set chosen [list $distance $strap $y]
                    }
                }
            }
            if {![llength $chosen]} {
                continue
            }
            lassign $chosen distance strap y
            lassign $strap swire sbox

            # First hookup on each side of the trunk
            set low  [$trunk xMin]
            set high [$trunk xMax]
            set west_hookup {}
            set east_hookup {}
            foreach hookup $hookups {
                lassign $hookup x hookup_y via_box
                if {$hookup_y != $y || $x < [$sbox xMin] || $x > [$sbox xMax]} {
                    continue
                }
                if {$x < $centre && ($west_hookup eq {} || $x > [lindex $west_hookup 0])} {
                    set west_hookup $hookup
                }
                if {$x > $centre && ($east_hookup eq {} || $x < [lindex $east_hookup 0])} {
                    set east_hookup $hookup
                }
            }
            if {$west_hookup ne {}} {
                set low [[lindex $west_hookup 2] xMin]
            }
            if {$east_hookup ne {}} {
                set high [[lindex $east_hookup 2] xMax]
            }
            lappend pieces [list $distance $name $end $swire $sbox $low $high [dict get $top_vias "$centre $y"]]
        }
    }
}
if {![llength $pieces]} {
    error "eco_grid: no strap piece found beside a trunk"
}

# ------------------------------------------------------------------------------
# Room for each piece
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

set die [$block getDieArea]
set widened {}
foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece _ name end swire sbox low high top_via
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
    if {$end eq "south"} {
        set bottom [expr {max([$sbox yMin] - $wide_dbu + $strap_dbu, $lowest)}]
        set top    [expr {min($bottom + $wide_dbu, $highest)}]
    } else {
        set top    [expr {min([$sbox yMax] + $wide_dbu - $strap_dbu, $highest)}]
        set bottom [expr {max($top - $wide_dbu, $lowest)}]
    }
    if {$top - $bottom < $strap_dbu} {
        error "eco_grid: no room to widen the $name strap at y [expr {double([$sbox yMin] + [$sbox yMax]) / 2 / $dbu}]"
    }

    # Strap split into its narrow ends and the wide piece
    set shape_type [$sbox getWireShapeType]
    set strap [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    lassign $strap strap_low strap_bottom strap_high strap_top
    dict unset supply_shapes $sbox
    odb::dbSBox_destroy $sbox
    foreach box [list [list $strap_low $strap_bottom $low $strap_top] [list $low $bottom $high $top] \
                     [list $high $strap_bottom $strap_high $strap_top]] {
        set new_box [odb::dbSBox_create $swire $metal5 {*}$box $shape_type]
        dict set supply_shapes $new_box $box
    }
    lappend widened [list $name $end $swire $top_via $low $bottom $high $top]
}

# ------------------------------------------------------------------------------
# Signal wires in the way
# ------------------------------------------------------------------------------
set keepouts {}
foreach piece $widened {
    lassign $piece name end swire top_via low bottom high top
    lappend keepouts [list [expr {$low - $clearance}] [expr {$bottom - $clearance}] \
        [expr {$high + $clearance}] [expr {$top + $clearance}]]
}

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set crowding 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shape_iterator begin $wire
    set hit 0
    while {!$hit && [$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {$via eq "NULL" || ([$via getTopLayer] ne $metal5 && [$via getBottomLayer] ne $metal5)} {
                continue
            }
        } elseif {[$shape getTechLayer] ne $metal5} {
            continue
        }
        foreach keepout $keepouts {
            lassign $keepout x1 y1 x2 y2
            if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        touch $net
        incr crowding
        puts "eco_grid: [$net getName] crosses a widened strap and is routed again"
    }
}

# ------------------------------------------------------------------------------
# TopVia1 arrays over the wide pieces
# ------------------------------------------------------------------------------
foreach piece $widened {
    lassign $piece name end swire top_via low bottom high top
    set width [expr {$top - $bottom}]
    set old_via [$top_via getBlockVia]
    set params  [$old_via getViaParams]
    set cut     [$params getYCutSize]
    set space   [$params getYCutSpacing]
    set rows    [expr {($width - 2 * [$params getXBottomEnclosure] + $space) / ($cut + $space)}]
    set via_name [format "via5_6_%d_%d_%d_%d_%d_%d" $trunk_dbu $width $rows [$params getNumCutCols] \
        [expr {[$params getXCutSize] + [$params getXCutSpacing]}] [expr {$cut + $space}]]
    set via [$block findVia $via_name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $via_name]
        $params setNumCutRows $rows
        $params setYBottomEnclosure [expr {($width - $rows * $cut - ($rows - 1) * $space) / 2}]
        $via setViaParams $params
    }
    lassign [$top_via getViaXY] x _
    set via_type [$top_via getWireShapeType]
    odb::dbSBox_destroy $top_via
    odb::dbSBox_create $swire $via $x [expr {($bottom + $top) / 2}] $via_type
    puts [format "eco_grid: %s %s strap widened to %.2f um, x %.2f to %.2f, y %.2f to %.2f, TopVia1 %s" \
        $name $end [expr {double($width) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] \
        [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $via_name]
}
puts "eco_grid: [llength $widened] strap pieces widened, $crowding signal nets routed again"
