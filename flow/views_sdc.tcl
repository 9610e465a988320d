# ------------------------------------------------------------------------------
# views_sdc.tcl  Constraints of one mode with numeric port delays
# ------------------------------------------------------------------------------
set mode $::env(VIEW_MODE)
set view_corners $::env(VIEW_CORNERS)
source flow/views_open.tcl

read_sdc constraints/$mode.sdc
read_parasitics
write_slack_table $::env(VIEW_SLACK)

# ------------------------------------------------------------------------------
# Written constraints
# ------------------------------------------------------------------------------
file mkdir $views/constraints
set written $views/constraints/${design}_$mode.sdc
write_sdc -digits 6 $written

# The driving cells name the slow library, which a session of another corner
# lacks. The library is taken out, so that the cell is found in whichever
# library is loaded.
set channel [open $written r]
set lines [split [read -nonewline $channel] \n]
close $channel
set channel [open $written w]
foreach line $lines {
    if {[string match {set_driving_cell *} $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $channel $line
}
close $channel
