# ------------------------------------------------------------------------------
# report.tcl  Timing, area and congestion of a placed stage
# ------------------------------------------------------------------------------
set previous $::env(STAGE)
set mode     $::env(MODE)
source flow/open.tcl
set reports $build/reports
file mkdir $reports

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/place_${mode}_setup.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -sort_by_slack -slack_max 0 -format end -digits 3 > $reports/place_${mode}_failing.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -digits 3 > $reports/place_${mode}_hold.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
        set cells [expr {$cells + $area}]
    }
}

set summary [open $reports/place_$mode.rpt w]
puts $summary [format "%-24s %12.3f ns" "setup WNS" $setup_wns]
puts $summary [format "%-24s %12.3f ns" "setup TNS" $setup_tns]
puts $summary [format "%-24s %12.3f ns" "hold WNS" $hold_wns]
puts $summary [format "%-24s %12.0f um2" "cell area" $cells]
puts $summary [format "%-24s %12.0f um2" "macro area" $macros]
puts $summary [format "%-24s %12.0f um2" "core area" $core_area]
puts $summary [format "%-24s %12.1f %%" "utilization" [expr {100 * ($cells + $macros) / $core_area}]]
close $summary
puts [read [set file [open $reports/place_$mode.rpt]]][close $file]
