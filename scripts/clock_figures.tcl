source flow/settings.tcl
source flow/late_settings.tcl
set corner $::env(FIGURE_CORNER)
set out $::env(CHECK_DIR)
set spef $::env(SPEF)
if {![file exists $spef]} { error "clock_figures: no parasitics at $spef" }

# ONE CORNER, SIGN-OFF PARASITICS
set vt_corner [string toupper $corner]
foreach lib [concat [corner_libs $vt_corner] [slvt_libs $vt_corner] $macro_libs] { read_liberty $lib }
read_db $::env(DATABASE)
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# SINKS OF CORE_CLK
# Every register and macro clock pin, early and late, with the derates of the SDC. Clock gates are no sinks.
set table [open $out/${corner}_sinks.tsv w]
puts $table "pin\tcell\tmacro\tearly_ps\tlate_ps"
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set inst [get_property $pin instance]
  set cell [get_property [get_property $inst liberty_cell] name]
  if {[string match ICG* $cell]} continue
  puts $table [join [list [get_full_name $pin] $cell [get_property $inst is_macro] \
    [format %.1f [get_property $pin arrival_min_rise]] [format %.1f [get_property $pin arrival_max_rise]]] "\t"]
}
close $table

# MACROS
# The clock pin's latency, the worst slacks at the inputs and the worst slack of the read paths.
set table [open $out/${corner}_macros.tsv w]
puts $table "macro\tclock_late_ps\tinput_setup_ps\tinput_hold_ps\tread_setup_ps"
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set inst [get_cells [$macro getName]]
  set name [get_full_name $inst]
  set setup 1e9
  set hold 1e9
  set read 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin name] eq "clk"} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup} { set setup $slack }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} { set hold $slack }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $read} { set read $slack }
  }
  puts $table [join [list $name [format %.1f [get_property [get_pins $name/clk] arrival_max_rise]] \
    [format %.1f $setup] [format %.1f $hold] [format %.1f $read]] "\t"]
}
close $table

# PORT REGISTERS
# Registers that take or give core_clk port data, and the mean latency that the SDC's budgets count from.
set clock_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_property $pin instance]] $pin
}
set table [open $out/${corner}_port_registers.tsv w]
puts $table "pin\tlate_ps\tearly_ps"
foreach inst [get_fanout -from [get_ports {ptp_time_ns[*]}] -endpoints_only -only_cells] {
  set name [get_full_name $inst]
  if {![dict exists $clock_pins $name]} continue
  set pin [dict get $clock_pins $name]
  puts $table [join [list [get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]] \
    [format %.1f [get_property $pin arrival_min_rise]]] "\t"]
}
close $table
set figures [open $out/${corner}_figures.txt w]
foreach clock {core_clk rx_clk ppi_clk apb_clk} {
  puts $figures "mean_arrival_${clock}_ps [format %.1f [mean_clock_arrival $clock]]"
}

# HOLD AND SLEW
puts $figures "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $figures "setup_wns_ps [format %.1f [worst_slack -max]]"
close $figures
# Every pin of the clock nets, from each clock port through buffers, inverters and clock gates.
set table [open $out/${corner}_clock_slew.tsv w]
puts $table "pin\tslew_ps"
set block [ord::get_db_block]
foreach clock {core_clk rx_clk ppi_clk apb_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      puts $table "[get_full_name [get_pins $name]]\t[format %.1f [get_property [get_pins $name] slew_max]]"
      if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}
close $table
