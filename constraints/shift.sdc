# ------------------------------------------------------------------------------
# shift.sdc  Scan shift and slow capture
# ------------------------------------------------------------------------------
set mode shift

source constraints/clocks.tcl

# test_mode puts clk on the register file and bypasses the reset
# synchronizers. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.tcl
