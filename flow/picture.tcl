source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set area {}
if {[info exists ::env(PICTURE_AREA)]} { set area [list -area $::env(PICTURE_AREA)] }
save_image -width 1200 {*}$area $::env(PICTURE_PNG)
