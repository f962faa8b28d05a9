source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
set database [expr {[info exists ::env(VIEW_DATABASE)] ? $::env(VIEW_DATABASE) : "$stage_dir/final.odb"}]

# CONSTRAINTS WITHOUT DRIVING CELLS
# The mode's hand-off SDC at this corner. A driving cell on the clock ports would be counted into every arc of
# the model.
set source [open $out/${design}_${mode}_$corner.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
file mkdir $out/check
set sdc $out/check/${design}_${mode}_${corner}_undriven.sdc
set copy [open $sdc w]
puts $copy [join $lines "\n"]
close $copy

# ONE CORNER WITH ITS PARASITICS
set vt_corner [string toupper $corner]
foreach lib [concat [corner_libs $vt_corner] [slvt_libs $vt_corner] $macro_libs] { read_liberty $lib }
read_db $database
read_spef $out/${design}_$corner.spef
read_sdc $sdc
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/${design}_${mode}_$corner.lib
