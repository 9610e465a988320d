# ------------------------------------------------------------------------------
# clock_rule.tcl  Trunk rule on clock nets that a repair created
# ------------------------------------------------------------------------------
# The clock tree stage puts the trunk rule on every clock net that drives only
# tree cells. Cells that a later repair adds on a clock path, such as hold
# cells on the forwarded register-file clock, split a trunk net and leave the
# new part on the default rule. This walks each clock from its root through
# the cells that pass it on and gives every net that leads to a further tree
# cell the trunk rule again. Their wires are removed, so that the incremental
# global route and the detailed route that follow lay them out anew.

# Roots: the clock ports and the register-file clock's divider buffer
set clock_roots {clk tck u_clock_reset/u_lite_buf/X}

# Cells that pass a clock on: master pattern, clock inputs, output
set clock_tree_cells {
    {sg13g2_buf_*     {A}     X}
    {sg13g2_inv_*     {A}     Y}
    {sg13g2_dlygate*  {A}     X}
    {sg13g2_lgcp_*    {CLK}   GCLK}
    {sg13g2_slgcp_*   {CLK}   GCLK}
    {sg13g2_mux2_*    {A0 A1} X}
}

proc clock_onward_net {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    foreach entry $::clock_tree_cells {
        lassign $entry pattern inputs output
        if {[string match $pattern $master] && $pin in $inputs} {
            set out [$inst findITerm $output]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                return [$out getNet]
            }
        }
    }
    return NULL
}

proc assign_trunk_rule {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule $::clock_rule]
    if {$rule eq "NULL"} {
        error "clock_rule: the block has no rule $::clock_rule"
    }
    set queue {}
    foreach root $::clock_roots {
        if {[string first / $root] >= 0} {
            set iterm [$block findITerm $root]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        } else {
            set bterm [$block findBTerm $root]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        }
        if {$net eq "NULL"} {
            error "clock_rule: clock root $root is on no net"
        }
        lappend queue $net
    }

    set seen [dict create]
    set trunks 0
    set changed {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set name [$net getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set onward {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set next [clock_onward_net $iterm]
            if {$next ne "NULL"} {
                lappend onward $next
            }
        }
        if {![llength $onward]} {
            continue
        }
        incr trunks
        set current [$net getNonDefaultRule]
        if {$current eq "NULL" || [$current getName] ne $::clock_rule} {
            assign_ndr -ndr $::clock_rule -net $name
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend changed $name
        }
        lappend queue {*}$onward
    }
    puts "clock rule: $trunks trunk nets, [llength $changed] given $::clock_rule again: [join $changed { }]"
    return $changed
}

# Nets on the trunk rule
proc trunk_net_names {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $::clock_rule} {
            lappend names [$net getName]
        }
    }
    return $names
}
