source flow/settings.tcl
source flow/late_settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $slvt_lef $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set area {}
if {[info exists ::env(PICTURE_AREA)]} { set area [list -area $::env(PICTURE_AREA)] }
# Supply straps hide the cells, so the picture leaves them out.
save_image -width 1200 {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
