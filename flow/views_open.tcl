# ------------------------------------------------------------------------------
# views_open.tcl  Final layout with the libraries of its corners
# ------------------------------------------------------------------------------
source flow/settings.tcl
set build $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------
set cell_lib_typ  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_lib_typ $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

define_corners {*}$view_corners
foreach corner $view_corners {
    set process [lindex [split $corner _] 0]
    read_liberty -corner $corner [set cell_lib_$process]
    read_liberty -corner $corner [set macro_lib_$process]
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The database keeps the flow's repair settings, which time late paths more
# pessimistically than sign-off does, so the layout is read from the DEF.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build/6_final.def

# The port budgets count from the mean clock arrival, which must see the
# wires, so the parasitics come before the constraints. A load that the
# constraints set after them is timed wrongly until they are read again.
proc read_parasitics {} {
    foreach corner $::view_corners {
        read_spef -corner $corner $::views/spef/${::design}_$corner.spef
    }
}
read_parasitics

# The tree stands, so the port budgets count from its mean arrival
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Slack table
# ------------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, by path group. Port
# paths are listed apart as well, because the port delays are what a written
# copy of the constraints is most likely to change. A constraint lost on the
# way leaves its ends untimed, so the count of timed ends is kept too.
proc write_slack_table {path} {
    set ends_from [list \
        all     {} \
        inputs  [list -from [all_inputs]] \
        outputs [list -to [all_outputs]]]
    set report [open $path w]
    foreach {check delay corner} {setup max slow_1p08V_125C hold min fast_1p32V_m40C} {
        foreach {kind filter} $ends_from {
            set worst {}
            set count {}
            foreach end [find_timing_paths -path_delay $delay -corner $corner {*}$filter \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set group [$end path_group_name]
                set slack [get_property $end slack]
                if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
                    dict set worst $group $slack
                }
                dict incr count $group
            }
            dict for {group slack} $worst {
                puts $report [join [list $check $corner $group $kind [format %.6f $slack] [dict get $count $group]] \t]
            }
        }
    }
    puts $report end
    close $report
}
