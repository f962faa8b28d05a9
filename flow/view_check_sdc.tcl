source flow/settings.tcl
source flow/late_settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
set sdc $out/${design}_${mode}_$corner.sdc
set failures {}

# HAND-OFF NETLIST AND PARASITICS
set vt_corner [string toupper $corner]
foreach lib [concat [corner_libs $vt_corner] [slvt_libs $vt_corner] $macro_libs] { read_liberty $lib }
read_verilog $out/$design.v
link_design $design
read_spef $out/${design}_$corner.spef

# THE WRITTEN SDC ALONE
# Any message while it is read (an unmatched name, a command the timer refuses) fails it, and so does a source
# of another file or a proc of its own.
set source_handle [open $sdc]
set sdc_text [read $source_handle]
close $source_handle
foreach pattern {{^\s*source\s} {^\s*proc\s} {\$[A-Za-z_]}} {
  foreach line [split $sdc_text "\n"] {
    if {![string match #* [string trim $line]] && [regexp $pattern $line]} { lappend failures "sdc: needs more than itself: $line" }
  }
}
set read_log [with_output_to_variable read_text { catch { read_sdc $sdc } read_error }]
if {$read_error ne ""} { lappend failures "sdc: $read_error" }
foreach line [split $read_text "\n"] {
  if {[regexp -nocase {warning|error|not found|matches nothing|does nothing} $line]} { lappend failures "sdc: $line" }
}

# CONSTRAINED AS THE GATE ASKS
set setup_log [with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}]
source flow/setup_warnings.tcl
lappend failures {*}[setup_warnings $setup_text]

# PORT GROUPS AGAINST THE PROJECT'S CONSTRAINTS
source flow/view_groups.tcl
write_group_table $out/check/${mode}_${corner}_handoff.tsv $mode

puts "view_check_sdc: $mode [string toupper $corner]: [llength $failures] failures"
foreach failure $failures { puts "view_check_sdc: $mode [string toupper $corner]: FAIL $failure" }
if {[llength $failures]} { exit 1 }
