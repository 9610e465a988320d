# ------------------------------------------------------------------------------
# open.tcl  Libraries, constraints and the previous stage
# ------------------------------------------------------------------------------
source flow/settings.tcl
set build $::env(FLOW_DIR)
set_thread_count $threads

read_liberty $cell_lib_slow
read_liberty $macro_lib_slow
if {[info exists previous]} {
    read_db $build/$previous.odb
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    read_verilog $::env(NETLIST)
    link_design $design
}

read_sdc $::env(SDC)
source $rc_settings
set_dont_use $dont_use
