# ------------------------------------------------------------------------------
# pins.tcl  Pins by interface
# ------------------------------------------------------------------------------
set previous 2_2_scan_swap
source flow/open.tcl

source $build/pins_place.tcl

write_db $build/2_3_pins.odb
