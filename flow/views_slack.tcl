# ------------------------------------------------------------------------------
# views_slack.tcl  Port slack of written constraints at one corner
# ------------------------------------------------------------------------------
source flow/views_open.tcl

read_sdc $::env(VIEW_SDC)
read_parasitics
write_port_table $::env(VIEW_SLACK)
