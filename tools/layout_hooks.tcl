# ------------------------------------------------------------------------------
# layout_hooks.tcl  laypnr steps outside OpenROAD's command set
# ------------------------------------------------------------------------------

# Timing and repairs read as sign-off will, with port delays held fixed. The
# tool picks a share of 1.15 for a 1.2 V library because the fast corner is
# loaded. The slow corner is at 1.08 V, where its own rule gives 1.04.
# Sign-off counts coupling capacitance as grounded and adds nothing for
# switching neighbours, so coupling stays at 1.
proc hook_aim {} {
    set_signoff_aim -ports 0 -share 1.04 -coupling 1
}

# The tree builder spends skew on timing unless it is bounded
proc hook_clock_tree_options {} {
    list -max_skew $::clock_max_skew
}

# The flow's constraints leave test_mode free, and its paths into the reset
# pins miss in the flow alone, since every sign-off mode holds test_mode
# constant. Repairs go on with the other ends that miss.
proc hook_repair_options {} {
    set_opt_config -close_reachable 1
}

# Trunk nets are routed first and give way last, so that they keep the
# rule's spacing where the vertical layers are crowded
proc hook_route_options {nets} {
    list -first_nets $nets
}
