# ------------------------------------------------------------------------------
# mbist.sdc  Memory self-test mode
# ------------------------------------------------------------------------------
set mode mbist

source constraints/clocks.tcl

# Test controls idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The macros' Liberty gives *_BIST_EN no arcs, so the run flop of the MBIST
# controller is held instead. At 1 it stops the engine's clock gates and
# hands every macro to its collar.
set_case_analysis 1 [get_pins u_mbist_ctrl/run_q*/Q]

source constraints/ports.tcl
