# ------------------------------------------------------------------------------
# floorplan.tcl  Die, rows, macros and blockages
# ------------------------------------------------------------------------------
source flow/open.tcl

# Die, macro columns and channels
source $build/floorplan_place.tcl

# Tracks on the site and row grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer \
        -x_pitch $track_pitch_x -x_offset [expr {$track_pitch_x / 2}] \
        -y_pitch $track_pitch_y -y_offset [expr {$track_pitch_y / 2}]
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macros stay where the floorplan put them
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        $inst setPlacementStatus FIRM
    }
}

report_design_area
write_db $build/2_1_floorplan.odb
