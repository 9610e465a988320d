# ------------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a placed or routed layout
# ------------------------------------------------------------------------------
source flow/settings.tcl

set layout  $::env(CHECK_LAYOUT_IN)
set netlist $::env(CHECK_NETLIST_OUT)

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    read_def $layout
}

# Fill, decap and tap cells carry no logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_filler*} $netlist
puts "netlist written: $netlist"
