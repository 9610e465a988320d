# ------------------------------------------------------------------------------
# views.tcl  Abstract, netlist and parasitics
# ------------------------------------------------------------------------------
source flow/settings.tcl
set build $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set_thread_count $threads

file mkdir $views/lef $views/verilog $views/spef
read_db $build/6_final.odb

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
# Every layer that the block uses is blocked over the whole die, because the
# chip routes across it on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $views/lef/$design.lef
write_verilog $views/verilog/$design.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set nominal $views/spef/${design}_nominal.spef
write_spef $nominal

# The kit's rules hold one nominal model. Each corner gets that extraction
# with its capacitance unit scaled as sign-off scales it, 1.12 at the slow
# corner and 0.88 at the fast one.
set capacitance_scale {
    slow_1p08V_125C  1.12
    typ_1p20V_25C    1.00
    fast_1p32V_m40C  0.88
}
foreach {corner scale} $capacitance_scale {
    set source [open $nominal r]
    set target [open $views/spef/${design}_$corner.spef w]
    while {[gets $source line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            puts $target "*C_UNIT $scale PF"
            break
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
}
file delete $nominal
