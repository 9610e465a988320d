# ------------------------------------------------------------------------------
# reset_noise_fix.tcl  Stronger drivers on noisy reset nets
# ------------------------------------------------------------------------------
# Sourced on the routed release database after the fill is removed and inside
# an incremental global route. The caller routes the nets of reset_noise_nets
# with the rest of its changes.

# Nets into set and reset pins that the crosstalk check of release 1.0 found
# over the limit, with the buffer that takes over each net from its driver.
# net1660 was under the limit by only 0.011 of the supply after the others
# were mended, so it takes a buffer as well.
set reset_noise_buffers {
    net886      sg13g2_buf_8
    net1964     sg13g2_buf_8
    net1651     sg13g2_buf_8
    net1981     sg13g2_buf_4
    net1645     sg13g2_buf_4
    net477      sg13g2_buf_16
    net1660     sg13g2_buf_4
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------
# Each buffer goes in beside its driver and takes over the long net, so the
# driver sees only the buffer's input over a short net. The drivers sit
# between abutting cells, which leaves no room to size them in place.
set old_places [dict create]
foreach inst [$block getInsts] {
    dict set old_places [$inst getName] [$inst getLocation]
}

set reset_noise_nets {}
set new_buffers {}
foreach {name cell} $reset_noise_buffers {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "reset_noise_fix: no net $name"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "reset_noise_fix: net $name has no driver cell"
    }
    lassign [$driver getLocation] x y
    set buffer [insert_buffer -buffer_cell $cell -net $name -buffer_name reset_noise \
        -net_name reset_noise -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend new_buffers $buffer
    foreach iterm [$buffer getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
            lappend reset_noise_nets [[$iterm getNet] getName]
        }
    }
}

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------
# Only the new buffers may move. Cells that are placed already are held for
# the legalizer and let go again after it.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
dict for {name place} $old_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
        error "reset_noise_fix: $name moved from $place to [$inst getLocation]"
    }
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------
set reset_noise_nets [lsort -unique $reset_noise_nets]
foreach name $reset_noise_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach buffer $new_buffers {
    lassign [$buffer getLocation] x y
    puts [format "reset_noise_fix: %-20s %-14s at %9.2f %9.2f" [$buffer getName] [[$buffer getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "reset_noise_fix: [llength $reset_noise_nets] nets to route: $reset_noise_nets"
