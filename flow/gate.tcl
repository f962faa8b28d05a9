source flow/settings.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)
foreach lib $slow_libs { read_liberty $lib }
read_db $::stage_dir/placed.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set mode [lindex [split [file tail $::env(GATE_SDC)] .] 1]
set failures {}

# CONSTRAINTS
# Every name in the SDC matches an object, every endpoint is timed and every register has one clock.
set read_log [with_output_to_variable read_text { read_sdc $::env(GATE_SDC) }]
foreach line [split $read_text "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} { lappend failures "sdc: $line" }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set setup_log [with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}]
source flow/setup_warnings.tcl
lappend failures {*}[setup_warnings $setup_text]

# Each crossing bound of the SDC must cover some path, or it bounds nothing.
set crossing_file [open constraints/avtp_vdec.crossings.sdc]
regexp {set clock_crossings \{([^\}]*)\}} [read $crossing_file] -> clock_crossings
close $crossing_file
# And a pair of clocks without a bound must share no path, which would else be timed as synchronous.
set bounded {}
foreach {from to} $clock_crossings {
  lappend bounded "$from $to"
  set found [llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max]]
  if {!$found} { lappend failures "exception: the crossing bound from $from to $to covers no path" }
}
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from eq $to || "[get_name $from] [get_name $to]" in $bounded} continue
    if {[llength [find_timing_paths -from $from -to $to -path_delay max]]} {
      lappend failures "timing: paths from [get_name $from] to [get_name $to] have no crossing bound"
    }
  }
}

# MACROS
# Fixed, inside the core, on the manufacturing grid, in an orientation that keeps the pins on a side edge, and
# clear of each other.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain_name [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro: $name is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend failures "macro: $name is turned [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro: $name is off the manufacturing grid" }
  foreach {other other_box} $macros {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend macros $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }

# SUPPLIES
# Every supply pin is on its net, and each net's grid is whole.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} { lappend failures "supply: [plain_name [$inst getName]]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "supply: $net grid: $message" }
}

puts "gate: $mode: [llength [dict keys $macros]] macros, [expr {$loose}] loose supply pins, [llength $failures] failures"
foreach failure $failures { puts "gate: $mode: FAIL $failure" }
if {[llength $failures]} { exit 1 }
