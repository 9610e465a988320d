# ------------------------------------------------------------------------------
# views.tcl  Abstract and netlist
# ------------------------------------------------------------------------------
source flow/settings.tcl
set build $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set_thread_count $threads

file mkdir $views/lef $views/verilog
read_db $build/6_final.odb

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
# Every layer that the block uses is blocked over the whole die, because the
# chip routes across it on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $views/lef/$design.lef
write_verilog $views/verilog/$design.v
