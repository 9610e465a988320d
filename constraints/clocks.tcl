# ------------------------------------------------------------------------------
# clocks.tcl  Clocks, uncertainty and crossings by mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
# The crossing and reset bounds keep the functional period in every mode
set func_period 6.667
if {$mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period $func_period
}
create_clock -name clk -period $core_period [get_ports clk]

# ------------------------------------------------------------------------------
# Register-file clock and its forwarded copy
# ------------------------------------------------------------------------------
# In shift the test clock multiplexer feeds clk to the register file, and the
# divider output reaches only the axil_aclk port, which is then timed as data.
if {$mode ne "shift"} {
    create_generated_clock -name lite_clk \
        -source [get_ports clk] -divide_by 2 \
        [get_pins u_clock_reset/u_lite_buf/X]
    create_generated_clock -name axil_aclk \
        -source [get_pins u_clock_reset/u_lite_buf/X] -divide_by 1 \
        [get_ports axil_aclk]
}

# ------------------------------------------------------------------------------
# Test access port clock
# ------------------------------------------------------------------------------
if {$mode eq "shift"} {
    set tap_period 40.0
} else {
    set tap_period 50.0
}
create_clock -name tck -period $tap_period [get_ports tck]

# ------------------------------------------------------------------------------
# Uncertainty and variation
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# TAP crossings
# ------------------------------------------------------------------------------
# tck is asynchronous to clk. Every crossing ends in a two-flop synchronizer
# or in a register qualified by a synchronized flag, so each path is bounded
# to one core period without clock latency, and hold is not checked.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
