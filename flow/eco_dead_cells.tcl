# ------------------------------------------------------------------------------
# eco_dead_cells.tcl  Removal of cells that the patch left unloaded
# ------------------------------------------------------------------------------
# Sourced by the patch stage after the rewiring, inside its incremental global
# route. A cell stays when a path through combinational cells leads from its
# output to an input of a register, latch, clock gate or macro, or to an output
# port. Tie, fill and decap cells and antenna diodes are not judged.

set block [ord::get_db_block]

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] in [list $direction INOUT]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc judged {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch -- [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
            INOUT  { incr inputs; incr outputs }
        }
    }
    expr {$inputs > 0 && $outputs > 0}
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
set live_nets [dict create]
set pending {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] in {OUTPUT INOUT} && [$net getSigType] ni {POWER GROUND}} {
        dict set live_nets [$net getName] 1
        lappend pending $net
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    foreach iterm [signal_pins $inst INPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![dict exists $live_nets [$net getName]]} {
            dict set live_nets [$net getName] 1
            lappend pending $net
        }
    }
}

# ------------------------------------------------------------------------------
# Back through the drivers
# ------------------------------------------------------------------------------
set live_cells [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ni {OUTPUT INOUT} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $live_cells [$inst getName]]} {
            continue
        }
        dict set live_cells [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        foreach input [signal_pins $inst INPUT] {
            set input_net [$input getNet]
            if {$input_net ne "NULL" && ![dict exists $live_nets [$input_net getName]]} {
                dict set live_nets [$input_net getName] 1
                lappend pending $input_net
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Removal
# ------------------------------------------------------------------------------
set dead_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $live_cells [$inst getName]] && [judged [$inst getMaster]]} {
        lappend dead_cells $inst
    }
}

set removed_cells {}
set affected_nets [dict create]
foreach inst $dead_cells {
    foreach iterm [concat [signal_pins $inst INPUT] [signal_pins $inst OUTPUT]] {
        if {[$iterm getNet] ne "NULL"} {
            dict set affected_nets [[$iterm getNet] getName] 1
        }
    }
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# A net that kept its driver loses a pin and is routed again. A net without
# a driver goes, and so does any antenna diode left on it.
set routed_again 0
foreach name [dict keys $affected_nets] {
    set net [$block findNet $name]
    set driven [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {OUTPUT INOUT}} {
            set driven 1
        }
    }
    if {$driven} {
        touch $net
        incr routed_again
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[judged [$inst getMaster]]} {
            error "eco_dead_cells: net $name lost its driver but feeds [$inst getName]"
        }
        lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    dict unset touched $name
    odb::dbNet_destroy $net
}

set listing [open $build/$::env(ECO_TO)_removed_cells.txt w]
foreach entry $removed_cells {
    lassign $entry name master
    puts $listing [format "%-48s %s" $name $master]
    puts [format "eco_dead_cells: removed %-48s %s" $name $master]
}
close $listing
puts "eco_dead_cells: [llength $removed_cells] cells removed, $routed_again nets lose a pin,\
    [expr {[dict size $affected_nets] - $routed_again}] nets removed"
