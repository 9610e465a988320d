# ------------------------------------------------------------------------------
# views_slack.tcl  Slack table of a written constraints file
# ------------------------------------------------------------------------------
set view_corners $::env(VIEW_CORNERS)
source flow/views_open.tcl

read_sdc $::env(VIEW_SDC)
read_parasitics
write_slack_table $::env(VIEW_SLACK)
