# ------------------------------------------------------------------------------
# picture.tcl  Layout picture from a DEF
# ------------------------------------------------------------------------------
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(DEF)

save_image -width $::env(WIDTH) $::env(IMAGE)
