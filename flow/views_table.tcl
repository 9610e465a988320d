# ------------------------------------------------------------------------------
# views_table.tcl  Port slack table in sign-off's rows
# ------------------------------------------------------------------------------
# The worst path of every end and check, as sign-off lists them, so that the
# port groups can be compared with sign-off's figures row for row.
proc write_port_table {path} {
    set report [open $path w]
    puts $report "corner\t$::corner"
    foreach end [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $end startpoint]]
        set stop  [get_full_name [get_property $end endpoint]]
        puts $report [join [list slack [$end check_role] [format %.6f [get_property $end slack]] $stop $start] \t]
    }
    puts $report end
    close $report
}
