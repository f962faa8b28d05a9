if {[llength $argv] != 4 || [lindex $argv 0] ni {sdc model}} {
  puts "usage: tclsh flow/view_check_table.tcl sdc|model MODE CORNER VIEW_DIR"
  exit 2
}
lassign $argv kind mode corner view_dir
set check_dir $view_dir/check
set label [expr {$kind eq "sdc" ? "hand-off" : "model"}]
set other [expr {$kind eq "sdc" ? "handoff" : "model"}]
set failures {}

# TOLERANCES
# The hand-off SDC must time as the project's constraints do, but for the common-path credit that an output
# delay against a reference register earns and a delay given as a number does not.
set sdc_tolerance 0.5
# The model lumps each port's net into one pin capacitance, so the top's driving cell sees no wire resistance
# and is slower than in the flat run: 3.7 ps on a scan input's 9 fF net. 5 ps covers that, and stays within
# the 8 ps hold uncertainty.
set model_tolerance 5.0

# Bounds counted without clock latency, which the model's arcs cannot carry.
set unmodelled [expr {$mode eq "func" ? {resets scan_out} : {resets}}]

proc read_table {path} {
  global failures
  set rows {}
  if {[catch {open $path} handle]} {
    lappend failures "missing table $path"
    return $rows
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 3]]} {
      lappend failures "unparsed line in $path: $line"
      continue
    }
    lassign $fields group figure value ports paths
    dict set rows "$group $figure" [list $value $ports $paths]
  }
  close $handle
  if {![dict size $rows]} { lappend failures "empty table $path" }
  return $rows
}

set project [read_table $check_dir/${mode}_${corner}_project.tsv]
set compared [read_table $check_dir/${mode}_${corner}_$other.tsv]

# Widest spread between the late and early arrival of a reference register, the most that the credit can be.
set spread 0.0
if {$kind eq "sdc"} {
  if {[catch {open $check_dir/${mode}_${corner}_reference.tsv} handle]} {
    lappend failures "missing reference table"
  } else {
    while {[gets $handle line] >= 0} {
      lassign [split $line "\t"] clock pin late early mean
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        lappend failures "unparsed reference line: $line"
        continue
      }
      set spread [expr {max($spread, $late - $early)}]
    }
    close $handle
  }
}

# COMPARISON
set outputs {}
dict for {key entry} $project {
  if {[lindex $key 1] eq "output_max"} { lappend outputs [lindex $key 0] }
}
set rows {}
set skipped {}
dict for {key entry} $project {
  lassign $key group figure
  lassign $entry value ports paths
  set output_slack [expr {$group in $outputs && $figure in {setup hold}}]
  if {$kind eq "model" && ($group in $unmodelled || $output_slack)} {
    if {$group in $unmodelled && [dict exists $compared $key]} {
      lappend skipped [list $group $figure $value [lindex [dict get $compared $key] 0]]
    }
    continue
  }
  if {![dict exists $compared $key]} {
    lappend failures "$group $figure: no $label figure"
    continue
  }
  set seen [lindex [dict get $compared $key] 0]
  if {$ports == 0 || $value eq "none" || $seen eq "none"} {
    lappend failures "$group $figure: group missing (ports $ports, flat $value, $label $seen)"
    continue
  }
  set difference [expr {$seen - $value}]
  if {$kind eq "model"} {
    set low [expr {-$model_tolerance}]
    set high $model_tolerance
  } elseif {$output_slack} {
    set low [expr {-$spread - $sdc_tolerance}]
    set high $sdc_tolerance
  } else {
    set low [expr {-$sdc_tolerance}]
    set high $sdc_tolerance
  }
  set result [expr {$difference >= $low && $difference <= $high ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} { lappend failures "$group $figure: flat $value, $label $seen, off by [format %+.2f $difference]" }
  set bounds [expr {$low == -$high ? [format "±%.2f" $high] : [format "%.2f to %+.2f" $low $high]}]
  lappend rows [list $group $figure $value $seen [format %+.2f $difference] $bounds $result]
}
foreach key [dict keys $compared] {
  if {![dict exists $project $key]} { lappend failures "[join $key { }]: in the $label table only" }
}

# TABLE
# A simple reStructuredText table, ready for the notes.
set heading [list group figure "flat (ps)" "$label (ps)" difference tolerance result]
set widths [lmap word $heading { string length $word }]
foreach row $rows {
  set widths [lmap width $widths word $row { expr {max($width, [string length $word])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {widths row} {
  string trimright [join [lmap width $widths word $row { format %-*s $width $word }] "  "]
}
puts "view_check: $kind $mode [string toupper $corner]"
puts $rule
puts [table_line $widths $heading]
puts $rule
foreach row $rows { puts [table_line $widths $row] }
puts $rule
foreach entry $skipped {
  lassign $entry group figure value seen
  puts "not compared: $group $figure, flat $value ps, $label $seen ps (a bound without clock latency)"
}
foreach failure $failures { puts "view_check: $kind $mode [string toupper $corner]: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "view_check: $kind $mode [string toupper $corner]: PASS, [llength $rows] figures"
