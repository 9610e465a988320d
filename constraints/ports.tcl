# ------------------------------------------------------------------------------
# ports.tcl  Port drive, load and budgets by interface
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ------------------------------------------------------------------------------
# Reference points
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap  [at_mean_arrival tck]
if {$mode ne "shift"} {
    set lite [at_mean_arrival axil_aclk]
}

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------
# Each row gives the latest input arrival and the output delay in ns. Earliest
# arrivals and output hold delays are 0 throughout. Outside shift the scan
# and test ports have no budget and take half the core period, and the
# resets are bounded by the exceptions below instead.
set scan_budget [expr {$core_period / 2}]
if {$mode eq "shift"} {
    set budgets {
        {cur_* ref_*}                                            10.0          10.0          core
        {fv_* res_*}                                             10.0          10.0          core
        {axil_*}                                                 10.0          10.0          core
        {rst_n scan_en scan_in* scan_out*}                       10.0          10.0          core
        {tms tdi tdo trst_n}                                     10.0          10.0          tap
    }
} else {
    set budgets [subst {
        {cur_* ref_*}                                            3.4           3.4           core
        {fv_*}                                                   3.0           1.9           core
        {res_*}                                                  3.0           3.0           core
        {axil_aw* axil_w* axil_b* axil_ara* axil_arv* axil_arr* axil_r*}
                                                                 7.5           7.5           lite
        {scan_en scan_in* scan_out* test_mode}                   $scan_budget  $scan_budget  core
        {tms tdi tdo trst_n}                                     10.0          10.0          tap
    }]
}

foreach {patterns input output reference} $budgets {
    set inputs  [get_ports -filter "direction == input"  $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    set_input_delay  {*}[set $reference] -min 0.0     $inputs
    set_input_delay  {*}[set $reference] -max $input  $inputs
    set_output_delay {*}[set $reference] -min 0.0     $outputs
    set_output_delay {*}[set $reference] -max $output $outputs
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Outside shift both resets are asynchronous and reach only reset
# synchronizers, so their paths are bounded without clock latency and their
# hold is not checked. In shift they bypass the synchronizers and are timed
# as data.
if {$mode ne "shift"} {
    set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_n axil_aresetn}]
    set_false_path -hold -from [get_ports {rst_n axil_aresetn}]
}

