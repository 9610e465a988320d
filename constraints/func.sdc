# ------------------------------------------------------------------------------
# func.sdc  Functional mode
# ------------------------------------------------------------------------------
set mode func

source constraints/clocks.tcl

# Test controls idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl
