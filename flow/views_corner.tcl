# ------------------------------------------------------------------------------
# views_corner.tcl  Port paths of one corner for the timing model
# ------------------------------------------------------------------------------
# Each corner runs in a session of its own. With several corners loaded the
# fast model took the slow clock-to-output delays, which hides hold misses
# at the chip.
source flow/views_open.tcl

# The full functional constraints of the corner, driving cells and derates
# included, so that every path is timed as sign-off times it
read_sdc $::env(VIEW_SDC)
read_parasitics

set clock_ports {clk tck axil_aclk}
set report $::env(VIEW_PATHS)
file delete $report

# ------------------------------------------------------------------------------
# Port nets
# ------------------------------------------------------------------------------
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set channel [open $report a]
    puts $channel "=== net $name"
    close $channel
    report_net -digits 6 $name >> $report
}

# ------------------------------------------------------------------------------
# Worst path of every port, check and transition
# ------------------------------------------------------------------------------
# One path for each path group, so that a port timed against two clocks
# keeps both
proc port_paths {port direction} {
    set name [get_full_name $port]
    set side [expr {$direction eq "input" ? "from" : "to"}]
    foreach delay {max min} {
        foreach transition {rise fall} {
            set channel [open $::report a]
            puts $channel "=== path $name $direction $delay $transition"
            close $channel
            report_checks -path_delay $delay -${transition}_$side $port -group_path_count 1 \
                -endpoint_path_count 1 -format full_clock_expanded -fields {slew} -digits 6 >> $::report
        }
    }
}

foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} continue
    port_paths $port input
}
foreach port [get_ports -filter "direction == output"] {
    if {[get_full_name $port] in $clock_ports} continue
    port_paths $port output
}

# The forwarded clock's latency from clk, read off the capture side of one
# AXI4-Lite output path at each delay
foreach delay {max min} {
    set channel [open $report a]
    puts $channel "=== forwarded axil_aclk output $delay rise"
    close $channel
    report_checks -path_delay $delay -to [get_ports axil_rdata*] -group_path_count 1 \
        -format full_clock_expanded -fields {slew} -digits 6 >> $report
}

set channel [open $report a]
puts $channel "=== end"
close $channel
puts "views_corner: $report, [llength [get_ports]] ports"
