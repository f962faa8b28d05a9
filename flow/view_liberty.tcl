source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

# CONSTRAINTS WITHOUT DRIVING CELLS
# A driving cell on the clock ports would be counted into every arc of the model.
set sdc_dir $out/sdc
file mkdir $sdc_dir
foreach path [glob constraints/*] {
  set source [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
  close $source
  set copy [open $sdc_dir/[file tail $path] w]
  puts -nonewline $copy [join $lines "\n"]
  close $copy
}

# ONE CORNER
set vt_corner [string toupper $corner]
foreach lib [concat [corner_libs $vt_corner] [slvt_libs $vt_corner] $macro_libs] { read_liberty $lib }
read_db $stage_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $sdc_func]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/late_stage.tcl
set_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
