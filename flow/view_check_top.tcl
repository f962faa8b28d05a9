source flow/settings.tcl
source flow/late_settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
set top ${design}_top

# TOP WITH THE BLOCK AS ONE CELL
# The top repeats the block's ports one to one, so that the block's own SDC reads unchanged.
set netlist [open $out/$design.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
if {![llength $declarations]} { error "view_check_top: no port declarations in $out/$design.v" }
set top_file $out/check/$top.v
file mkdir $out/check
set handle [open $top_file w]
puts $handle "module $top ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
foreach port $declarations {
  lassign $port direction range name
  puts $handle "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $handle "  $design u_block ([join [lmap port $declarations { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $handle "endmodule"
close $handle

# ONE CORNER
set vt_corner [string toupper $corner]
foreach lib [concat [corner_libs $vt_corner] [slvt_libs $vt_corner] $macro_libs] { read_liberty $lib }
read_liberty $out/${design}_${mode}_$corner.lib
read_verilog $top_file
link_design $top
set failures {}
set read_log [with_output_to_variable read_text { catch { read_sdc $out/${design}_${mode}_$corner.sdc } read_error }]
if {$read_error ne ""} { lappend failures "sdc: $read_error" }
foreach line [split $read_text "\n"] {
  if {[regexp -nocase {warning|error|not found|matches nothing|does nothing} $line]} { lappend failures "sdc: $line" }
}

# PORT GROUPS THROUGH THE MODEL
source flow/view_groups.tcl
write_group_table $out/check/${mode}_${corner}_model.tsv $mode

puts "view_check_top: $mode [string toupper $corner]: [llength $failures] failures"
foreach failure $failures { puts "view_check_top: $mode [string toupper $corner]: FAIL $failure" }
if {[llength $failures]} { exit 1 }
