# ------------------------------------------------------------------------------
# cts.tcl  Clock tree, trunk rule and timing repair
# ------------------------------------------------------------------------------
set previous 3_3_place_detail
source flow/open_corners.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every switching port gets a buffer of its own before the tree is built and
# repairs aim at sign-off, after which ports with a budget get none.
buffer_ports -inputs -outputs
detailed_placement

hook aim

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -apply_ndr none \
    {*}[hook clock_tree_options]

# ------------------------------------------------------------------------------
# Gate fanout
# ------------------------------------------------------------------------------
# The tree builder can leave a gate of a few registers without a tree of its
# own. Where such a gate drives more than Liberty's fanout limit, its loads
# are split by place between buffers of their own.
source flow/clock_gates.tcl

proc mark_clock_nets {inst} {
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setSigType CLOCK
        }
    }
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

set block [ord::get_db_block]
set gates [clock_gates]
set gate_splits 0
foreach gate $gates {
    set net [[gate_output $gate] getNet]
    set loads [input_pins $net]
    set count [llength $loads]
    if {$count <= $clock_cluster_size} {
        continue
    }
    set groups [expr {($count + $clock_cluster_size - 1) / $clock_cluster_size}]
    if {$groups > $clock_cluster_size} {
        error "clock gate [gate_name $gate] drives $count loads directly, too many for one level of buffers"
    }
    set placed [lsort -real -index 1 [lmap iterm $loads { list $iterm {*}[box_centre [$iterm getBBox]] }]]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $placed [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set xs [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]]
        set ys [tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]]
        set size [llength $members]
        set buffer [insert_buffer -buffer_cell $gate_split_buffer \
            -load_pins [lmap member $members { sta_pin [lindex $member 0] }] \
            -location [list [expr {$xs / $size}] [expr {$ys / $size}]] \
            -buffer_name gate_split -net_name gate_split]
        mark_clock_nets [$block findInst [get_full_name $buffer]]
    }
    incr gate_splits
}
puts "clock gates: [llength $gates], $gate_splits with loads split under the fanout limit"

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
source flow/macro_clock.tcl

# ------------------------------------------------------------------------------
# Collar read registers
# ------------------------------------------------------------------------------
# An MBIST collar's read register has the 2:1 port select in front of it,
# which the functional capture registers do not have. The clock pins of each
# leaf net that clocks such registers, or their own clock gate, are taken off
# it and hung on the net that feeds the leaf's buffer, behind
# collar_read_stages buffers in series, so that they are clocked
# collar_read_stages - 1 buffers later than the leaf. The first buffer is
# shared by every leaf of that net, so the net gains one load, not one a
# leaf, and no clock pin drives more than clock_cluster_size loads (Liberty's
# fanout limit). The leaf and the net above it then drive only registers or
# only buffers, as the trunk rule wants. What the read registers drive is the
# collar's compare, which keeps several ns.
if {$collar_read_stages < 2} {
    error "collar_read_stages is $collar_read_stages: the branch needs a shared buffer and one of each leaf"
}

# Clock gate above a tree net, through buffers and inverters only
proc gate_above {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_clock_gate $driver]} {
            return $driver
        }
        if {![is_clock_repeater $driver]} {
            return ""
        }
        set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    }
    return ""
}

# The clock pins that go late, by the net that they hang on now. A read
# register behind a clock gate of its own goes late with its gate, so the
# gate's clock pin is moved in its place and its subtree stays as built.
set block [ord::get_db_block]
set collar_leaves [dict create]
set collar_read_pins {}
set collar_gates [dict create]
foreach inst [$block getInsts] {
    if {![regexp $collar_read_pattern [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend collar_read_pins $iterm
            set gate [gate_above [$iterm getNet]]
            if {$gate eq ""} {
                dict lappend collar_leaves [[$iterm getNet] getName] $iterm
            } else {
                dict set collar_gates $gate 1
            }
        }
    }
}
if {![llength $collar_read_pins]} {
    error "no collar read registers match $collar_read_pattern"
}
foreach gate [dict keys $collar_gates] {
    lassign [clock_sinks [[gate_output $gate] getNet]] registers other
    foreach iterm [concat $registers $other] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {![regexp $collar_read_pattern $name]} {
            error "clock gate [gate_name $gate] of collar read registers also clocks $name, which would go late with them"
        }
    }
    set clock [gate_clock_input $gate]
    dict lappend collar_leaves [[$clock getNet] getName] $clock
}

proc input_loads {net} {
    llength [input_pins $net]
}

set collar_moved 0
set collar_removed 0
set collar_firsts [dict create]
foreach {leaf iterms} $collar_leaves {
    set leaf_net [$block findNet $leaf]
    set driver ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
        error "collar read clock pins on $leaf, which no tree buffer drives"
    }
    set above ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set above [$iterm getNet]
        }
    }
    set pins {}
    set xs 0
    set ys 0
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $above
        lappend pins [sta_pin $iterm]
        lassign [box_centre [$iterm getBBox]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    incr collar_removed [remove_unloaded $leaf_net]
    set count [llength $iterms]
    set location [list [expr {$xs / $count}] [expr {$ys / $count}]]
    # The leaf's own buffers; the first one inserted stays nearest the net above
    set first ""
    for {set stage 1} {$stage < $collar_read_stages} {incr stage} {
        set buffer [insert_buffer -buffer_cell $collar_read_buffer -load_pins $pins -location $location \
            -buffer_name collar_read_clock -net_name collar_read_clock]
        set buffer [$block findInst [get_full_name $buffer]]
        mark_clock_nets $buffer
        if {$first eq ""} {
            set first $buffer
        }
    }
    dict lappend collar_firsts [$above getName] [list $first $location]
    incr collar_moved $count
}

# The shared buffer of each net above, at the mean place of the leaves' first buffers
foreach {name firsts} $collar_firsts {
    set pins {}
    set xs 0
    set ys 0
    foreach item $firsts {
        lassign $item first location
        foreach iterm [$first getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [sta_pin $iterm]
            }
        }
        set xs [expr {$xs + [lindex $location 0]}]
        set ys [expr {$ys + [lindex $location 1]}]
    }
    set count [llength $firsts]
    set buffer [insert_buffer -buffer_cell $collar_read_shared_buffer -load_pins $pins \
        -location [list [expr {$xs / $count}] [expr {$ys / $count}]] \
        -buffer_name collar_read_clock -net_name collar_read_clock]
    set buffer [$block findInst [get_full_name $buffer]]
    mark_clock_nets $buffer
    set above [$block findNet $name]
    foreach net [list $above [[$buffer findITerm X] getNet]] {
        if {[input_loads $net] > $clock_cluster_size} {
            error "collar read branch: [$net getName] drives [input_loads $net] loads, over $clock_cluster_size"
        }
    }
}
if {$collar_removed} {
    puts "collar read registers leave $collar_removed leaf buffers without a load, removed"
}
detailed_placement
estimate_parasitics -placement
puts "collar read registers: [llength $collar_read_pins], [dict size $collar_gates] of their own gates; $collar_moved clock pins of [dict size $collar_leaves] leaves behind $collar_read_stages buffers, the first shared by the leaves of each of [dict size $collar_firsts] nets"
set collar_pins [dict create]
foreach iterm $collar_read_pins {
    set collar [lindex [split [string map {\\ {}} [[$iterm getInst] getName]] /] 0]
    dict lappend collar_pins $collar [sta_pin $iterm]
}
foreach macro [dict keys $capture] {
    set name [string map {\\ {}} [$macro getName]]
    set collar [string map {/u_macro {}} [regsub {^u_} $name {u_collar_}]]
    if {![dict exists $collar_pins $collar]} {
        continue
    }
    set arrivals [lmap pin [dict get $collar_pins $collar] { clock_arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "collar read registers of %-16s clocked %.3f ns after the macro" $name \
        [expr {$mean - [clock_arrival [sta_pin [lindex [clock_pins $macro] 0]]]}]]
}

# ------------------------------------------------------------------------------
# Divider clock
# ------------------------------------------------------------------------------
# The tree clocks the lite clock divider early, so that the register file
# lines up with the core. In shift the divider drives axil_aclk as data, and
# its register must then lie within the port skew bound of the mean arrival.
# Delay cells go in front of its clock pin until it leads by divider_lead.
set divider [get_pins -of_objects [get_cells $divider_register] -filter "direction == input && is_clock"]
for {set count 0} {$count < 8} {incr count} {
    with_output_to_variable arrival {report_arrival -scene slow -digits 4 $divider}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
        error "no clock arrival at [get_full_name $divider]"
    }
    set lead [expr {[mean_clock_arrival clk slow] - ($early + $late) / 2}]
    puts [format "divider clock leads the mean by %.3f ns" $lead]
    if {$lead <= $divider_lead} {
        break
    }
    insert_buffer -buffer_cell $divider_delay_cell -load_pins $divider -buffer_name divider_delay
}

# The nets of the delay cells belong to the clock tree
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match divider_delay* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setSigType CLOCK
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
source flow/port_registers.tcl

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------
# Spacing by layer
# The router holds one spacing per layer and rule, so each layer takes twice
# the LEF table's spacing for the doubled width at its longest run. Around
# the cut layers that need two cuts, the spacing also leaves room for a
# two-cut via centred on a layer change. Its pads reach past the trunk's
# edges there, and must keep twice the layer's own spacing. The via of the
# kit that reaches least sets the room.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set pad_reach [dict create]
foreach via [$tech getVias] {
    if {![regexp {^(.+)_DC[12][BTLR]$} [$via getName] -> cut] || $cut ni $two_cut_layers} {
        continue
    }
    set boxes [lmap box [$via getBoxes] {
        if {[[$box getTechLayer] getType] ne "ROUTING"} continue
        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    lassign [lrange [lindex $boxes 0] 1 end] left bottom right top
    foreach box $boxes {
        lassign [lrange $box 1 end] x0 y0 x1 y1
        set left [expr {min($left, $x0)}]
        set bottom [expr {min($bottom, $y0)}]
        set right [expr {max($right, $x1)}]
        set top [expr {max($top, $y1)}]
    }
    set centre_x [expr {round(($left + $right) / 2.0 / $grid) * $grid}]
    set centre_y [expr {round(($bottom + $top) / 2.0 / $grid) * $grid}]
    set reach 0
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set extent [expr {max(abs($x0 - $centre_x), abs($x1 - $centre_x), abs($y0 - $centre_y), abs($y1 - $centre_y))}]
        set reach [expr {max($reach, $extent - [$layer getWidth])}]
    }
    dict lappend pad_reach $cut $reach
}
if {[dict size $pad_reach] != [llength $two_cut_layers]} {
    error "no two-cut via in the LEF for some of $two_cut_layers"
}

set level_bottom [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set level_top [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set rule_spacing {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $level_bottom || $level > $level_top} {
        continue
    }
    set name [$layer getName]
    set spacing [expr {2 * [$layer findV55Spacing [expr {2 * [$layer getWidth]}] [expr {1000 * $dbu}]]}]
    set room 0
    foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
        if {$cut ne "NULL" && [dict exists $pad_reach [$cut getName]]} {
            set room [expr {max($room, [tcl::mathfunc::min {*}[dict get $pad_reach [$cut getName]]])}]
        }
    }
    if {$room > 0} {
        set spacing [expr {max($spacing, $room + 2 * [$layer getSpacing])}]
    }
    lappend rule_spacing $name [format %.3f [expr {double($spacing) / $dbu}]]
    puts [format "clock rule %-7s width %.3f spacing %.3f um, centred two-cut via %.3f um past the trunk" $name \
        [expr {2.0 * [$layer getWidth] / $dbu}] [expr {double($spacing) / $dbu}] [expr {double($room) / $dbu}]]
}
create_ndr -name $clock_rule -width $clock_rule_scale -spacing $rule_spacing

# The lite clock buffer and its output net stay as built. In shift the path
# from the divider to axil_aclk is data, and hold repair would otherwise
# slow the buffer or put a delay cell on its output, in front of the
# register file's tree. The delay then goes on the port branch behind the
# tree's root buffer.
set lite_buffer [get_cells $lite_clock_buffer]
if {![llength $lite_buffer]} {
    error "no lite clock buffer $lite_clock_buffer"
}
set lite_output [get_pins -of_objects $lite_buffer -filter "direction == output"]
set_dont_touch $lite_buffer
set_dont_touch [get_nets -of_objects $lite_output]

# A clock net is a trunk when it drives only buffers, inverters, clock gates
# and the test clock multiplexer. Nets into registers and macros are leaves
# and keep the default rule.
set branch_cells [concat $clock_gate_cells $clock_mux_cells]
set trunks 0
set leaves 0
set gate_nets [dict create]
foreach gate [clock_gates] {
    dict set gate_nets [[[gate_output $gate] getNet] getName] 1
}
set gate_trunks 0
set gate_mixed {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set leaf 1
            break
        }
        set branch 0
        foreach pattern $branch_cells {
            if {[string match $pattern $name]} {
                set branch 1
            }
        }
        set cell [get_lib_cells -quiet */$name]
        if {!$branch && ![get_property [lindex $cell 0] is_buffer] && ![get_property [lindex $cell 0] is_inverter]} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        incr leaves
    } else {
        assign_ndr -ndr $clock_rule -net [$net getName]
        incr trunks
    }

    # A gate's own net drives either buffers or registers, never both
    if {[dict exists $gate_nets [$net getName]]} {
        set repeaters 0
        foreach iterm [input_pins $net] {
            incr repeaters [is_clock_repeater [$iterm getInst]]
        }
        if {$leaf && $repeaters} {
            lappend gate_mixed [$net getName]
        } elseif {!$leaf} {
            incr gate_trunks
        }
    }
}
puts "clock nets: $trunks trunks on $clock_rule, $leaves leaves on the default rule"
puts "clock gate nets: [dict size $gate_nets], $gate_trunks trunks, [llength $gate_mixed] with buffers and registers together"
foreach name $gate_mixed {
    puts "clock gate net $name drives buffers and registers, so it keeps the default rule"
}

# No gate drives more than the fanout limit, after the branches and repairs too
foreach gate [clock_gates] {
    set loads [llength [input_pins [[gate_output $gate] getNet]]]
    if {$loads > $clock_cluster_size} {
        error "clock gate [gate_name $gate] drives $loads loads, over $clock_cluster_size"
    }
}

# Nor does any other clock net, the macro branches' parents included
set over {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [input_pins $net]] > $clock_cluster_size} {
        lappend over "[$net getName] ([llength [input_pins $net]])"
    }
}
if {[llength $over]} {
    error "clock nets over the fanout limit of $clock_cluster_size: [join $over {, }]"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Hold repair leaves ends whose driver also feeds a clock, such as the lite
# clock divider's scan output
mend_hold

detailed_placement
check_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------
# The gates' enables are setup and hold ends of their own, which the repairs
# above have worked on. One that the constraints leave untimed is a fault.
set enables [get_pins -of_objects [get_cells [lmap gate [clock_gates] { gate_name $gate }]] -filter "name == GATE"]
set untimed {}
set worst {}
foreach pin $enables {
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        lappend untimed [get_full_name $pin]
        continue
    }
    lappend worst [list [get_property $path slack] [get_full_name $pin]]
}
foreach name $untimed {
    puts "clock gate enable $name is not timed"
}
if {[llength $untimed]} {
    error "[llength $untimed] clock gate enables are not timed"
}
set worst [lsort -real -index 0 $worst]
puts [format "clock gate enables: %d timed, worst setup %.3f ns at %s" [llength $worst] {*}[lindex $worst 0]]
report_checks -path_delay min -to $enables -digits 3 -format end
report_design_area
write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
