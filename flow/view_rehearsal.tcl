# Rehearsal of the hand-off in a top with registers of its own: every timed data port of the block is launched or
# captured by a kit flip-flop of the top, on the port's clock, and the top's clock reaches those flip-flops at the
# latency handed over in the integration notes (the mean latency at the block's port registers, from the
# generated latency table), as a top balanced to that figure would. The block is timed either flat, from the
# hand-off netlist with its SPEF read under the instance, or as its Liberty model.
#
# Environment: VIEW_DIR (the views), VIEW_CORNER (ss or ff), VIEW_KIND (flat or model), REHEARSAL_LATENCY (the
# generated latency table), REHEARSAL_OFFSET (ps added to the top's latency; 0 for the check, other values to see
# it fail). Writes check/rehearsal_<corner>_<kind>.tsv: group, figure, worst slack in ps, paths read.
source flow/settings.tcl
source flow/late_settings.tcl
if {[info commands set_thread_count] ne ""} { set_thread_count $::env(THREADS) }
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
set out $::env(VIEW_DIR)
set offset $::env(REHEARSAL_OFFSET)
set mode func
set top ${design}_rehearsal
set flop DFFHQNx1_ASAP7_75t_R
if {$kind ni {flat model}} { error "view_rehearsal: VIEW_KIND is flat or model, not $kind" }
if {$corner ni {ss ff}} { error "view_rehearsal: the latency table has SS and FF only, not $corner" }
if {![string is double -strict $offset]} { error "view_rehearsal: REHEARSAL_OFFSET is not a number: $offset" }

# TIMED PORT GROUPS AND THEIR CLOCKS
# name, direction, port patterns and clock, as the functional constraints budget them.
set timed_groups {
  rx_axis      input  {rx_axis_*}                                             rx_clk
  ptp_time_ns  input  {ptp_time_ns*}                                          core_clk
  ppi_ready    input  {ppi_tx_ready_hs*}                                      ppi_clk
  apb_in       input  {apb_p*}                                                apb_clk
  ppi_out      output {ppi_tx_data_hs* ppi_tx_valid_hs* ppi_tx_request_hs*}  ppi_clk
  apb_out      output {apb_p*}                                                apb_clk
  irq          output {irq}                                                   apb_clk
}
set clocks {core_clk rx_clk ppi_clk apb_clk}

# HANDED-OVER LATENCY
# The mean latency at the port registers of each clock at this corner, read from the generated list table.
proc read_latency {path corner} {
  if {[catch {open $path} handle]} { error "view_rehearsal: no latency table $path" }
  set lines [split [read $handle] "\n"]
  close $handle
  set run ""
  regexp {from sign-off run (\S+?)\.} [lindex $lines 0] -> run
  set cells {}
  set found {}
  foreach line $lines {
    if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
      if {[llength $cells] >= 5} { lappend found $cells }
      set cells [list [string trim $cell]]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell] && [llength $cells]} {
      lappend cells [string trim $cell]
    }
  }
  if {[llength $cells] >= 5} { lappend found $cells }
  set latency {}
  foreach row $found {
    lassign $row clock row_corner count low mean
    if {![regexp {^``(\w+)``$} $clock -> clock]} continue
    if {[string tolower $row_corner] ne $corner} continue
    if {![string is double -strict $mean]} { error "view_rehearsal: unparsed latency row: $row" }
    dict set latency $clock $mean
  }
  return [list $run $latency]
}
lassign [read_latency $::env(REHEARSAL_LATENCY) $corner] latency_run latency
foreach clock $clocks {
  if {![dict exists $latency $clock]} { error "view_rehearsal: no [string toupper $corner] latency of $clock in $::env(REHEARSAL_LATENCY)" }
}

# THE BLOCK'S PORTS
set netlist [open $out/$design.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction range high low name]} {
    set width [expr {$range eq "" ? 0 : $high - $low + 1}]
    lappend declarations [list $direction $width $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
if {![llength $declarations]} { error "view_rehearsal: no port declarations in $out/$design.v" }

proc port_group {name direction} {
  foreach {group group_direction patterns clock} $::timed_groups {
    if {$group_direction ne $direction} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return [list $group $clock] }
    }
  }
  return {}
}

# THE TOP
# Clock ports reach the block directly and, as <clock>_top, the top's flip-flops. Every other untimed port
# (resets, scan) passes through. top_d feeds the launching flip-flops; it has no input delay and stays untimed.
set top_ports {top_d}
set body {}
set timed_ports 0
foreach clock $clocks { lappend top_ports ${clock}_top }
foreach port $declarations {
  lassign $port direction width name
  set bits [expr {$width ? $width : 1}]
  set group [port_group $name $direction]
  if {![llength $group] || $name in $clocks} {
    lappend top_ports $name
    lappend body "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    lappend connections [format .%s(%s) $name $name]
    continue
  }
  set clock [lindex $group 1]
  lappend body "  wire [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]t_$name;"
  lappend connections [format .%s(t_%s) $name $name]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set net [expr {$width ? "t_$name\[$bit\]" : "t_$name"}]
    if {$direction eq "input"} {
      lappend body "  $flop launch_${name}_$bit (.CLK(${clock}_top), .D(top_d), .QN($net));"
    } else {
      lappend body "  $flop capture_${name}_$bit (.CLK(${clock}_top), .D($net), .QN());"
    }
    incr timed_ports
  }
}
file mkdir $out/check
set top_file $out/check/$top.v
set handle [open $top_file w]
puts $handle "// Generated by flow/view_rehearsal.tcl from the hand-off netlist's ports; rebuilt by make view-rehearsal."
puts $handle "module $top ([join $top_ports {, }]);"
puts $handle "  input top_d;"
foreach clock $clocks { puts $handle "  input ${clock}_top;" }
puts $handle [join $body "\n"]
puts $handle "  $design u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

# THE TOP'S CONSTRAINTS
# Clocks, uncertainty, case analysis and derates as in the block's hand-off SDC of this mode and corner, each clock
# also on its _top port with the handed-over latency as source latency there; the clocks are asynchronous to each
# other, as the integration notes give them, so the block's own crossings stay with its sign-off.
set source [open $out/${design}_${mode}_$corner.sdc]
set handoff [split [read $source] "\n"]
close $source
set sdc_lines {}
foreach line $handoff {
  if {[regexp {^create_clock -name (\w+) -period (\S+) \[get_ports (\w+)\]$} $line -> name period port]} {
    lappend sdc_lines "create_clock -name $name -period $period \[get_ports {$port ${port}_top}\]"
  } elseif {[regexp {^(set_clock_uncertainty|set_case_analysis|set_timing_derate) } $line]} {
    lappend sdc_lines $line
  }
}
if {[llength [lsearch -all -regexp $sdc_lines {^create_clock}]] != [llength $clocks]} {
  error "view_rehearsal: expected [llength $clocks] create_clock lines in the hand-off SDC"
}
lappend sdc_lines "set_propagated_clock \[all_clocks\]"
foreach clock $clocks {
  lappend sdc_lines "set_clock_latency -source [format %.2f [expr {[dict get $latency $clock] + $offset}]] \[get_ports ${clock}_top\]"
}
lappend sdc_lines "set_clock_groups -asynchronous [join [lmap clock $clocks { format "-group %s" $clock }] { }]"
set sdc_file $out/check/${top}_$corner.sdc
set handle [open $sdc_file w]
puts $handle "# Generated by flow/view_rehearsal.tcl from the block's hand-off SDC and the latency table of sign-off run\
  $latency_run; rebuilt by make view-rehearsal."
puts $handle [join $sdc_lines "\n"]
close $handle

# ONE CORNER, THE BLOCK FLAT OR AS ITS MODEL
set vt_corner [string toupper $corner]
foreach lib [concat [corner_libs $vt_corner] [slvt_libs $vt_corner] $macro_libs] { read_liberty $lib }
if {$kind eq "model"} {
  read_liberty $out/${design}_${mode}_$corner.lib
} else {
  read_verilog $out/$design.v
}
read_verilog $top_file
link_design $top
if {$kind eq "flat"} { read_spef -path u_block $out/${design}_$corner.spef }
set failures {}
set read_text ""
if {[catch { with_output_to_variable read_text { read_sdc $::sdc_file } } read_error]} { lappend failures "sdc: $read_error" }
foreach line [split $read_text "\n"] {
  if {[regexp -nocase {warning|error|not found|matches nothing|does nothing} $line]} { lappend failures "sdc: $line" }
}

# WORST SLACK THROUGH EACH GROUP
# Paths from the top's flip-flops into the block, and from the block to them. In the model an input pin ends the
# path at the model's check, so it is taken as the endpoint there.
set table [open $out/check/rehearsal_${corner}_$kind.tsv w]
foreach {group direction patterns clock} $timed_groups {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet u_block/$pattern] {
      if {[get_property $pin direction] eq $direction} { lappend pins $pin }
    }
  }
  if {![llength $pins]} { lappend failures "$group: no block pins"; continue }
  set side [expr {$kind eq "model" && $direction eq "input" ? "-to" : "-through"}]
  foreach {figure delay} {setup max hold min} {
    set ends [find_timing_paths $side $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      set value [expr {[$end slack] * 1e12}]
      if {$worst eq "" || $value < $worst} { set worst $value }
    }
    set value [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
    puts $table [join [list $group $figure $value [llength $ends]] "\t"]
  }
}
close $table

puts "view_rehearsal: [string toupper $corner] $kind: $timed_ports top flip-flops, latency of sign-off run $latency_run\
  (core_clk [dict get $latency core_clk] ps), offset $offset ps; [llength $failures] failures"
foreach failure $failures { puts "view_rehearsal: [string toupper $corner] $kind: FAIL $failure" }
if {[llength $failures]} { exit 1 }
