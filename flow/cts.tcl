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
# Constraints against the built tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
source flow/macro_clock.tcl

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
# Trunk rule
# ------------------------------------------------------------------------------
# A clock net is a trunk when it drives only buffers, inverters, clock gates
# and the test clock multiplexer. Nets into registers and macros are leaves
# and keep the default rule.
create_ndr -name $clock_rule -width $clock_rule_scale -spacing $clock_rule_scale

set trunks 0
set leaves 0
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
        foreach pattern $clock_gate_cells {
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
}
puts "clock nets: $trunks trunks on $clock_rule, $leaves leaves on the default rule"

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
report_design_area
write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
