# ------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by place
# ------------------------------------------------------------------------------
set previous 3_1_place
source flow/open.tcl

set block [ord::get_db_block]
set twins [dict values $scan_swap]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc plain {inst} {
    string map {\\ {}} [$inst getName]
}

# Registers that the tree clocks away from the mean arrival
proc clocked_apart {inst} {
    set name [plain $inst]
    foreach pattern $::scan_end_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The channel registers beside the macros sit at the far ends of the tree
# and came out up to 0.45 ns after the mean, so chain ends also keep to the
# logic region east of the macro columns
set logic_x 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set logic_x [expr {max($logic_x, [[$inst getBBox] xMax] + round($macro_halo * [$block getDbUnitsPerMicron]))}]
    }
}

proc unit_apart {unit} {
    if {[lindex $unit 0] < $::logic_x} {
        return 1
    }
    foreach inst [lindex $unit 2] {
        if {[clocked_apart $inst]} {
            return 1
        }
    }
    return 0
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[incr ::scan_nets]"]
        $iterm connect $net
    }
    $iterm getNet
}

# A flop has a reset unless its RESET_B is held high by a tie cell, which
# repair may have put behind buffers and inverter pairs
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $twins && ![string match spare_* [plain $inst]]} {
        lappend flops $inst
    }
}

# A synchronizer's first stage may feed only its second stage, so the two go
# into a chain as one unit, first stage ahead.
set follower {}
foreach inst $flops {
    set first 0
    foreach pattern $scan_sync_first {
        if {[string match $pattern [plain $inst]]} {
            set first 1
        }
    }
    if {!$first} {
        continue
    }
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ni $flops} {
        error "synchronizer stage [plain $inst] does not feed exactly one scan flop"
    }
    dict set follower $inst [[lindex $loads 0] getInst]
}
set followers [dict values $follower]

set units {}
foreach inst $flops {
    if {$inst in $followers} {
        continue
    }
    set members [list $inst]
    if {[dict exists $follower $inst]} {
        lappend members [dict get $follower $inst]
    }
    lappend units [list {*}[centre $inst] $members]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Strips of equal flop count from west to east, each chain running north up
# the west half of its strip and back south down the east half, so that it
# starts and ends near the scan pins on the south edge.
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set chains {}
set chain {}
set count 0
set index 0
foreach unit $units {
    lappend chain $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ($index + 1) * $total / double($scan_chains) && $index < $scan_chains - 1} {
        lappend chains $chain
        set chain {}
        incr index
    }
}
lappend chains $chain
if {[llength $chains] != $scan_chains} {
    error "made [llength $chains] chains, not $scan_chains"
}

# Every chain must be able to start and end on flops with a reset that are
# clocked at the mean. A strip of plain datapath flops, or one in the
# channels, takes the nearest such flops from chains that have more.
proc reset_units {chain} {
    lmap unit $chain {
        set members [lindex $unit 2]
        if {[llength $members] == 1 && [has_reset [lindex $members 0]] && ![unit_apart $unit]} { set unit } else continue
    }
}

for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [lindex $chains $index]
    if {[llength [reset_units $chain]] >= 2} {
        continue
    }
    set last [lindex [lsort -integer -index 1 $chain] 0]
    set best ""
    for {set other 0} {$other < $scan_chains} {incr other} {
        set candidates [reset_units [lindex $chains $other]]
        if {$other == $index || [llength $candidates] < 3} {
            continue
        }
        foreach unit $candidates {
            set distance [expr {abs([lindex $unit 0] - [lindex $last 0]) + abs([lindex $unit 1] - [lindex $last 1])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $other $unit]
            }
        }
    }
    if {$best eq ""} {
        error "no flop with a reset can end chain $index"
    }
    lassign $best distance other unit
    set donor [lindex $chains $other]
    set donor [lreplace $donor [lsearch -exact $donor $unit] [lsearch -exact $donor $unit]]
    lset chains $other $donor
    lset chains $index [concat $chain [list $unit]]
    incr index -1
}

set report [open $build/scan_chains.txt w]
puts $report "# chain length first last"
set index 0
foreach chain $chains {
    set middle [lindex [lsort -integer -index 0 $chain] [expr {[llength $chain] / 2}] 0]
    set up   [lsort -integer -index 1 [lmap unit $chain { if {[lindex $unit 0] <  $middle} { set unit } else continue }]]
    set down [lsort -integer -decreasing -index 1 [lmap unit $chain { if {[lindex $unit 0] >= $middle} { set unit } else continue }]]
    set units_in_order [concat $up $down]

    # A flop without reset at the tail would leave scan_out unknown after
    # reset, so the last single flop that has one is moved to the end.
    # Both ends time against the mean arrival on their port paths, so
    # neither may be a register that the tree clocks late or early.
    for {set position [expr {[llength $units_in_order] - 1}]} {$position >= 0} {incr position -1} {
        set unit [lindex $units_in_order $position]
        set members [lindex $unit 2]
        if {[llength $members] == 1 && [has_reset [lindex $members 0]] && ![unit_apart $unit]} {
            set units_in_order [concat [lreplace $units_in_order $position $position] [list $unit]]
            break
        }
    }
    if {$position < 0} {
        error "chain $index holds no flop with a reset to end on"
    }
    for {set position 0} {$position < [llength $units_in_order] - 1} {incr position} {
        set unit [lindex $units_in_order $position]
        if {[llength [lindex $unit 2]] == 1 && ![unit_apart $unit]} {
            set units_in_order [concat [list $unit] [lreplace $units_in_order $position $position]]
            break
        }
    }
    if {$position == [llength $units_in_order] - 1} {
        error "chain $index holds no flop clocked at the mean to start on"
    }

    set order {}
    foreach unit $units_in_order {
        lappend order {*}[lindex $unit 2]
    }

    # Head from scan_in, each flop from the one before, tail to scan_out
    set head [$block findBTerm "scan_in\[$index\]"]
    set tail [$block findBTerm "scan_out\[$index\]"]
    if {$head eq "NULL" || $tail eq "NULL"} {
        error "no scan ports for chain $index"
    }
    if {[$head getNet] eq "NULL"} {
        $head connect [odb::dbNet_create $block "scan_in_$index"]
    }
    set previous_net [$head getNet]
    foreach inst $order {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous_net
        set previous_net [output_net $inst]
    }
    set constant [$tail getNet]
    $tail disconnect
    $tail connect $previous_net

    # The tie cell that held scan_out low goes once nothing reads it
    if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0} {
        set readers 0
        foreach iterm [$constant getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {!$readers} {
            foreach iterm [$constant getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $constant
        }
    }
    puts $report [format "%2d %5d %s %s" $index [llength $order] [plain [lindex $order 0]] [plain [lindex $order end]]]
    incr index
}
close $report

set lengths [lmap chain $chains { tcl::mathop::+ {*}[lmap unit $chain { llength [lindex $unit 2] }] }]
puts "scan chains: [llength $chains], flops $total, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
write_db $build/3_2_scan_stitch.odb
