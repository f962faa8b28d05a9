source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
source flow/late_stage.tcl
set_thread_count $::env(THREADS)
set stage $::env(SHIFT_STAGE)
if {![file exists $stage_dir/$stage.odb]} { error "shift_clocking: no database at $stage_dir/$stage.odb" }

# STAGE IN SHIFT MODE
# Loaded as the flow's shift ECO loads it, with the flow's shift constraints.
load_corners $stage $sdc_shift
if {[info exists ::env(SHIFT_CUT_GATE)] && $::env(SHIFT_CUT_GATE) ne ""} {
  set_disable_timing -from CLK -to GCLK [get_cells $::env(SHIFT_CUT_GATE)]
}

# TRIGGERED CLOCK PINS
# A register counts as clocked when an edge of some clock triggers it. A pin that only sees the other edge of
# its clock has a clock but no check.
set triggered {}
foreach clock [all_clocks] {
  foreach edge {-rise_clock -fall_clock} {
    foreach pin [all_registers $edge $clock -clock_pins] { dict set triggered [get_full_name $pin] 1 }
  }
}

# REGISTERS
# Spare flops have their clock tied low and wait for a metal ECO, so they are left out.
set registers 0
set spares 0
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr registers
  set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  if {$pin eq ""} { error "shift_clocking: register [$inst getName] ($master) has no CLK pin" }
  if {![dict exists $triggered [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
}
if {!$registers} { error "shift_clocking: no registers in $stage_dir/$stage.odb" }

set table [open $::env(SHIFT_TABLE) w]
puts $table "pin"
foreach pin $unclocked { puts $table $pin }
close $table

# The timer's own list of clock pins without any clock must hold nothing that was counted as clocked.
set report [with_output_to_variable text { check_setup -verbose -no_clock }]
set listed 0
foreach pin [regexp -all -inline -line {^\s+\S+/CLK\s*$} $text] {
  if {![string match spare_* [string trim $pin]]} { incr listed }
}
puts "shift_clocking: $stage, [file tail $sdc_shift]: $registers registers, [llength $unclocked] not triggered by any clock,\
  $listed listed by the timer without a clock, $spares spare registers left out"
if {$listed > [llength $unclocked]} {
  puts "shift_clocking: FAIL the timer lists $listed register pins without a clock, more than counted here"
  exit 1
}
if {[llength $unclocked]} {
  puts "shift_clocking: FAIL [llength $unclocked] registers untimed in shift, first [lindex $unclocked 0]"
  exit 1
}
puts "shift_clocking: PASS"
