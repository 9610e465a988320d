# ------------------------------------------------------------------------------
# flow.sdc  Synthesis and layout, all modes at once
# ------------------------------------------------------------------------------
set mode flow

source constraints/clocks.tcl

# test_mode and scan_en are left free, so that shift paths and the reset
# bypass are timed and repaired at the core period. The test clock path
# through the multiplexer is cut here because it would time the register
# file's 13.333 ns paths at 6.667 ns, and test_mode is static while clocks run.
# The shift mode times the test clock path at sign-off.
set_disable_timing -from A1 -to X [get_cells u_clock_reset/u_lite_mux]
set_disable_timing -from S  -to X [get_cells u_clock_reset/u_lite_mux]

source constraints/ports.tcl
