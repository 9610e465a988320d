# ------------------------------------------------------------------------------
# views_open.tcl  Final layout at one corner
# ------------------------------------------------------------------------------
source flow/settings.tcl
set views  $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Sign-off times with the platform's copy of the cell Liberty, an older
# revision than the kit's, whose input buffers are up to 70 ps slower at the
# slow corner. The views read the same files so that their port figures
# agree with sign-off's.
set process [lindex [split $corner _] 0]
set macro_lib_typ $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty [set macro_lib_$process]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Sign-off's own export of the final layout, whose names are those of the
# SPEF. The flow's DEF escapes the slashes in some of them.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(VIEW_LAYOUT)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The SPEF separates hierarchy with its own divider character, and the timer
# matches the flat names of the layout, which hold slashes, only while it
# uses the same one. The layout tool has no divider setting and takes the
# file's own.
set parasitics $views/spef/${design}_$corner.spef
proc read_parasitics {} {
    set channel [open $::parasitics r]
    set divider {}
    while {$divider eq "" && [gets $channel line] >= 0} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $channel
    if {$divider eq ""} {
        error "$::parasitics has no DIVIDER line"
    }
    if {![llength [info commands sta::set_path_divider]]} {
        read_spef $::parasitics
        return
    }
    sta::set_path_divider $divider
    read_spef $::parasitics
    sta::set_path_divider /
}

# The port budgets count from the mean clock arrival, which must see the
# wires, so the parasitics come before the constraints. A load that the
# constraints set after them is timed wrongly until they are read again.
read_parasitics

# The tree stands, so the port budgets count from its mean arrival
set ::clock_tree_built 1

source flow/views_table.tcl
