# ------------------------------------------------------------------------------
# gate_disabled.sdc  Functional mode with a clock gate's arc disabled
# ------------------------------------------------------------------------------
source constraints/func.sdc
set mode gate_disabled

# The fault: the engine's lane gate passes no clock
set_disable_timing -from CLK -to GCLK [get_cells u_lane_clock_gate/u_cell]
