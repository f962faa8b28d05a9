source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
set project_sdc [set sdc_$mode]

# ONE CORNER WITH ITS PARASITICS
set vt_corner [string toupper $corner]
foreach lib [concat [corner_libs $vt_corner] [slvt_libs $vt_corner] $macro_libs] { read_liberty $lib }
read_db $stage_dir/final.odb
read_spef $out/${design}_$corner.spef
set ::clock_tree_built 1

# THE CONSTRAINTS' OWN REFERENCE REGISTERS
# The project's constraints pick a clock's reference register each time they call at_mean_arrival, and a call
# ahead of their derates can name another register than a later one, within a fraction of a ps of the mean but a
# few ps apart in late and early arrival (the shift constraints call it for core_clk before and after them). So
# every call's choice is recorded in order as the constraints are read: a trace on each source puts a trace on
# at_mean_arrival once the sign-off's procedures define it. The recorder below numbers the same calls in the same
# order, and each written delay counts from its own call's register.
set sdc_references {}
proc record_reference {command code result op} {
  if {$code != 0} return
  set clock_at [lsearch -exact $result -clock]
  set pin_at [lsearch -exact $result -reference_pin]
  if {$clock_at < 0 || $pin_at < 0} { error "view_sdc: '$command' gave no reference register: $result" }
  set clock [get_name [lindex [get_clocks [lindex $result $clock_at+1]] 0]]
  lappend ::sdc_references [list $clock [lindex $result $pin_at+1]]
}
proc watch_references {args} {
  if {[info commands ::at_mean_arrival] eq ""} return
  foreach entry [trace info execution ::at_mean_arrival] {
    if {[lindex $entry 1] eq "record_reference"} return
  }
  trace add execution ::at_mean_arrival leave record_reference
}
trace add execution source leave watch_references
read_sdc $project_sdc
trace remove execution source leave watch_references
set_propagated_clock [all_clocks]
if {![llength $sdc_references]} { error "view_sdc: the constraints made no call of at_mean_arrival that was recorded" }

# REFERENCE REGISTERS
# For each call, the register that it picked with its rising-edge clock arrival under every constraint. An input's
# -max delay is seeded from the late arrival and its -min from the early one; an output's required time for setup
# takes the early arrival and for hold the late one.
set reference {}
set call 0
foreach entry $sdc_references {
  lassign $entry name pin
  dict set reference [incr call] [dict create \
    clock $name \
    pin [get_full_name $pin] \
    late [get_property $pin arrival_max_rise] \
    early [get_property $pin arrival_min_rise] \
    mean [mean_clock_arrival $name]]
}

file mkdir $out/check
set table [open $out/check/${mode}_${corner}_reference.tsv w]
dict for {call arrival} $reference {
  puts $table [join [list [dict get $arrival clock] [dict get $arrival pin] [dict get $arrival late] [dict get $arrival early] [dict get $arrival mean]] "\t"]
}
close $table

# PORT GROUPS AS THE PROJECT'S CONSTRAINTS TIME THEM
source flow/view_groups.tcl
write_group_table $out/check/${mode}_${corner}_project.tsv $mode

# RECORDING THE PROJECT'S CONSTRAINTS
# A plain interpreter runs the SDC with each timing command replaced by a recorder, so that loops, variables and
# sourced files come out as plain commands. A command it does not know stops the generator.
set recorder [interp create]
$recorder eval {
  set records {}
  set skipped {}
  set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_input_delay set_output_delay
    set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_timing_derate
  }
  set object_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers
  }

  proc word_text {word} {
    if {[string match {\[*\]} $word]} { return $word }
    return [list $word]
  }

  proc record {command words} {
    set frame [info frame -2]
    lappend ::records [list [dict get $frame file] [dict get $frame line] $command $words]
  }

  foreach command $sdc_commands {
    proc $command {args} "record $command \$args"
  }
  foreach command $object_commands {
    proc $command {args} [format {return "\[%s[join [lmap word $args { string cat " " [word_text $word] }] ""]\]"} $command]
  }

  # The reference register becomes a marker, numbered in call order, that the generator replaces by the arrival
  # of the register that the same call picked in the timer.
  set calls 0
  proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin "<[incr ::calls]>"] }

  # Only the project's own constraint files are followed; at_mean_arrival is one of the sign-off's SDC procedures.
  rename source real_source
  proc source {path} {
    set frame [info frame -1]
    lappend ::records [list [dict get $frame file] [dict get $frame line] source [list $path]]
    if {[file tail [file dirname [file normalize $path]]] ne "constraints"} {
      lappend ::skipped $path
      return
    }
    uplevel #0 [list real_source $path]
  }
}
$recorder eval [list real_source [file normalize $project_sdc]]
set records [$recorder eval { set records }]
set recorded_calls [$recorder eval { set calls }]
if {$recorded_calls != [dict size $reference]} {
  error "view_sdc: the constraints called at_mean_arrival [dict size $reference] times in the timer and $recorded_calls times in the recorder"
}
set skipped [$recorder eval { set skipped }]
interp delete $recorder

# COMMENTS OF THE SOURCE FILES
# Each file's comments are carried over once, in order, ahead of the first command that follows them.
array set file_lines {}
array set file_done {}
proc comments_before {file line} {
  global file_lines file_done
  if {![info exists file_lines($file)]} {
    set handle [open $file]
    set file_lines($file) [split [read $handle] "\n"]
    close $handle
    set file_done($file) 0
  }
  set text {}
  set gap 0
  for {set number [expr {$file_done($file) + 1}]} {$number < $line} {incr number} {
    set source_line [string trim [lindex $file_lines($file) $number-1]]
    if {$source_line eq ""} { set gap 1; continue }
    if {![string match #* $source_line]} continue
    if {$gap || [regexp {^# [A-Z0-9 -]+$} $source_line]} { lappend text "" }
    set gap 0
    lappend text $source_line
  }
  if {$line > $file_done($file)} { set file_done($file) $line }
  return $text
}

# DELAY WITH THE REFERENCE AS A NUMBER
proc number {value} { string trimright [string trimright [format %.2f $value] 0] . }

# The recorded call behind a marker, checked against the clock that the command names.
proc call_reference {words reference} {
  set at [lsearch -exact $words -reference_pin]
  if {![regexp {^<([0-9]+)>$} [lindex $words $at+1] -> call]} { error "view_sdc: no call marker in $words" }
  if {![dict exists $reference $call]} { error "view_sdc: call $call of at_mean_arrival was not recorded in the timer" }
  set arrival [dict get $reference $call]
  set clock_at [lsearch -exact $words -clock]
  if {$clock_at < 0 || [lindex $words $clock_at+1] ne [dict get $arrival clock]} {
    error "view_sdc: call $call picked a register of [dict get $arrival clock] for $words"
  }
  return $arrival
}

proc delay_lines {command words reference} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { return [list [list $command $words]] }
  set arrival [call_reference $words $reference]
  set words [lreplace $words $at $at+1]
  set sides {}
  foreach side {max min} {
    set flag [lsearch -exact $words -$side]
    if {$flag >= 0} { lappend sides $side }
  }
  if {![llength $sides]} { set sides {max min} }
  set value_at [expr {[llength $words] - 2}]
  set lines {}
  foreach side $sides {
    set flag [lsearch -exact $words -$side]
    set line_words $words
    if {$flag < 0} { set line_words [linsert $line_words 0 -$side] }
    set budget [lindex $line_words end-1]
    if {![string is double -strict $budget]} { error "view_sdc: $command: no delay value in $words" }
    # Inputs count from the launch side of the reference, outputs from its capture side.
    if {$command eq "set_input_delay"} {
      set delay [expr {$budget + [dict get $arrival [expr {$side eq "max" ? "late" : "early"}]]}]
    } else {
      set delay [expr {$budget - [dict get $arrival [expr {$side eq "max" ? "early" : "late"}]]}]
    }
    lappend lines [list $command [lreplace $line_words end-1 end-1 [number $delay]]]
  }
  return $lines
}

proc reference_comment {arrival corner} {
  set clock [dict get $arrival clock]
  return [list \
    "# Reference register for $clock at [string toupper $corner]: [dict get $arrival pin]," \
    "# [number [dict get $arrival late]] ps late and [number [dict get $arrival early]] ps early\
      (mean $clock latency [number [dict get $arrival mean]] ps), added to each budget below."]
}

# WRITING
set target $out/${design}_${mode}_$corner.sdc
set handle [open $target w]
puts $handle "# Generated by flow/view_sdc.tcl from $project_sdc and the files it sources, on the final layout with"
puts $handle "# the [string toupper $corner] parasitics; rebuilt by make views. Times in ps and capacitance in fF, the cell libraries' units."
puts $handle "set sdc_version 2.1"
set propagated 0
set last_call ""
foreach entry $records {
  lassign $entry file line command words
  if {!$propagated && $command ni {source create_clock create_generated_clock set_clock_uncertainty}} {
    puts $handle "# The block is routed: every clock is propagated through its tree."
    puts $handle "set_propagated_clock \[all_clocks\]"
    set propagated 1
  }
  set text [comments_before $file $line]
  if {[llength $text]} {
    puts $handle [join $text "\n"]
    set last_call ""
  }
  if {$command eq "source"} continue
  set marker_at [lsearch -exact $words -reference_pin]
  if {$marker_at >= 0} {
    set marker [lindex $words $marker_at+1]
    if {$marker ne $last_call} {
      puts $handle [join [reference_comment [call_reference $words $reference] $corner] "\n"]
      set last_call $marker
    }
  }
  foreach line_entry [delay_lines $command $words $reference] {
    lassign $line_entry line_command line_words
    puts $handle [join [concat $line_command [lmap word $line_words { expr {[string match {\[*\]} $word] ? $word : [list $word]} }]] " "]
  }
}
close $handle
puts "view_sdc: wrote $target from [llength $records] commands; not followed: [join $skipped {, }]"
