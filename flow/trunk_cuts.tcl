# ------------------------------------------------------------------------------
# trunk_cuts.tcl  Trunk wires redrawn with two-cut vias
# ------------------------------------------------------------------------------
set previous $::env(ECO_FROM)
source flow/open_corners.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $build/reports
file mkdir $reports

# Each path of a net is drawn again as the DEF gives it: layer, taper flag,
# then points, patches and vias
proc rewire {name paths} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "trunk_cuts: no net $name"
    }
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        set layer [$::tech findLayer [lindex $path 0]]
        if {[lindex $path 1] || $rule eq "NULL"} {
            $encoder newPath $layer ROUTED
        } else {
            $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        }
        foreach item [lrange $path 2 end] {
            switch -- [lindex $item 0] {
                point {
                    $encoder addPoint [lindex $item 1] [lindex $item 2]
                }
                rect {
                    $encoder addRect {*}[lrange $item 1 4]
                }
                via {
                    set via [$::tech findVia [lindex $item 1]]
                    if {$via eq "NULL"} {
                        error "trunk_cuts: no via [lindex $item 1]"
                    }
                    $encoder addTechVia $via
                }
            }
        }
    }
    $encoder end
}

source $::env(TRUNK_CUTS)

drt::check_drc -output_file $reports/$::env(ECO_TO).drc.rpt

write_db $build/$::env(ECO_TO).odb
write_def $build/$::env(ECO_TO).def
