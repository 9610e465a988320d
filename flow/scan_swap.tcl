# ------------------------------------------------------------------------------
# scan_swap.tcl  Flops to scan flops
# ------------------------------------------------------------------------------
set previous 2_1_floorplan
source flow/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "no net $scan_enable_port"
}

# Until the chains are stitched by place, each scan input reads its own
# flop's output, so that no pin floats.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $plain]} {
            set excluded 1
        }
    }
    if {$excluded} {
        continue
    }
    # The twin has two pins more, so the flop is made anew under its own name
    set twin [$db findMaster [dict get $scan_swap $master]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {[dict exists $nets Q]} {
        [$inst findITerm SCD] connect [dict get $nets Q]
    } else {
        [$inst findITerm SCD] connect [dict get $nets Q_N]
    }
    incr swapped
}
puts "scan flops: $swapped"

# Spares join after the swap and keep their own scan flops out of it
source flow/spare_cells.tcl
create_spare_cells

# The starting utilization is measured on this netlist, before any repair
write_db $build/2_2_scan_swap.odb
write_def $build/2_2_scan_swap.def
