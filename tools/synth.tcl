# ------------------------------------------------------------------------------
# synth.tcl  gatesyn script for leros_ime
# ------------------------------------------------------------------------------
# Words: FILE_LIST OUT_DIR SDC [NAME=VALUE ..], the last being RTL defines.

lassign $argv file_list out_dir sdc
set defines [lrange $argv 3 end]
source flow/settings.tcl

file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The macro's Liberty goes last, because the first file sets the units.
read_liberty $cell_lib_slow
read_liberty $macro_lib_slow
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef

# Scan flops are swapped in by the layout, and delay cells are left to hold
# repair there.
set_dont_use [concat $dont_use {sg13g2_sdf* sg13g2_dlygate*}]

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
# Registers keep their names and polarity and are never merged, so that the
# equivalence and RTL checks pair every flop with the source.
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list

set options {}
foreach define $defines {
    lappend options -define $define
}
read_rtl -top $design {*}$options {*}$sources
link_design $design

# Instantiated kit cells (clock gates, the lite clock buffer and multiplexer)
# stay as written. A clock gate that is always enabled would otherwise go.
set instantiated [get_cells -quiet -filter "ref_name =~ sg13g2_*" *]
if {[llength $instantiated]} {
    set_dont_touch $instantiated
}

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                    > $out_dir/results.rpt
report_cell_usage                 > $out_dir/cells.rpt
report_estimate -path_count 20    > $out_dir/estimate.rpt
write_register_record             $out_dir/registers.tsv
write_netlist                     $out_dir/$design.v
file copy -force $sdc             $out_dir/$design.sdc
