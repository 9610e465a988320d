# ------------------------------------------------------------------------------
# router_check.tcl  Router's own DRC of a saved database
# ------------------------------------------------------------------------------
set previous $::env(CHECK_STAGE)
source flow/open.tcl

drt::check_drc -output_file $build/reports/$previous.drc.rpt
