source flow/settings.tcl
source flow/late_settings.tcl
set corner $::env(FIGURE_CORNER)
set out $::env(FIGURE_DIR)
foreach input [list $::env(DATABASE) $::env(SPEF)] {
  if {![file exists $input]} { error "clock_tree: no input at $input" }
}
set_thread_count $::env(FIGURE_THREADS)

# ONE CORNER, SIGN-OFF PARASITICS
set vt_corner [string toupper $corner]
foreach lib [concat [corner_libs $vt_corner] [slvt_libs $vt_corner] $macro_libs] { read_liberty $lib }
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# PORT REGISTERS
# Registers that capture a data input or launch a data output in functional mode. Clock, reset and scan ports
# carry no budget against a clock edge, so they are left out.
set excluded {core_clk rx_clk ppi_clk apb_clk core_rst_n rx_rst_n ppi_rst_n apb_rst_n scan_en scan_mode}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $excluded || [string match scan_in* $name]} continue
  lappend data_inputs $port
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} { lappend data_outputs $port }
}
set port_side {}
foreach inst [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
  dict set port_side [get_full_name $inst] input
}
foreach inst [get_fanin -to $data_outputs -startpoints_only -only_cells -flat] {
  set name [get_full_name $inst]
  dict set port_side $name [expr {[dict exists $port_side $name] ? "both" : "output"}]
}

# CLOCK SINKS
# Every register and macro clock pin of each clock, early and late, with the SDC's derates. Clock gates are no sinks.
# The SRAM views do not mark their cells as macros, so macros are found by the LEF class of their master.
set block [ord::get_db_block]
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[$cell isBlock]} { lappend macros [$cell getName] }
  }
}
proc cell_of {inst} { get_property [get_property $inst liberty_cell] name }
set clock_of {}
set table [open $out/${corner}_sinks.tsv w]
puts $table "clock\tpin\tcell\tkind\tport\tearly_ps\tlate_ps"
foreach clock {core_clk rx_clk ppi_clk apb_clk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    set cell [cell_of $inst]
    if {[string match ICG* $cell]} continue
    set name [get_full_name $inst]
    dict set clock_of $name $clock
    set kind [expr {$cell in $macros ? "macro" : "register"}]
    set side [expr {[dict exists $port_side $name] ? [dict get $port_side $name] : "-"}]
    puts $table [join [list $clock [get_full_name $pin] $cell $kind $side \
      [format %.1f [get_property $pin arrival_min_rise]] [format %.1f [get_property $pin arrival_max_rise]]] "\t"]
  }
}
close $table

# STANDARD-CELL AREA
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set summary [open $out/${corner}_cells.txt w]
puts $summary "standard_cells $cells"
puts $summary "standard_cell_area_um2 [format %.3f $cell_area]"
close $summary

# HOLD BUFFERS AT FF
# Repair names its hold buffers hold<N>. Each is put on the worst early path through its output.
proc pin_clock {pin} {
  if {[get_property $pin is_port]} { return "-" }
  set name [get_full_name [get_property $pin instance]]
  expr {[dict exists $::clock_of $name] ? [dict get $::clock_of $name] : "-"}
}
# Functional mode holds the scan inputs constant, so the timer finds no path through their buffers. Those are
# followed on the wires instead, from the driver before the chain of buffers to the pin after it.
proc follow_buffers {inst} {
  set load $inst
  while {[regexp {^hold[0-9]+$} [$load getName]]} {
    set sinks {}
    foreach iterm [[[$load findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {![llength $sinks]} { error "clock_tree: hold buffer [$inst getName] drives no pin" }
    set sink [lindex $sinks 0]
    set load [$sink getInst]
  }
  set end [get_pins "[$load getName]/[[$sink getMTerm] getName]"]
  set driver $inst
  while 1 {
    set net [[$driver findITerm A] getNet]
    set ports [$net getBTerms]
    if {[llength $ports]} { return [list [get_ports [[lindex $ports 0] getName]] $end] }
    set source [$net getFirstOutput]
    if {$source eq "NULL"} { error "clock_tree: hold buffer [$inst getName] has no driver" }
    set driver [$source getInst]
    if {![regexp {^hold[0-9]+$} [$driver getName]]} {
      return [list [get_pins "[$driver getName]/[[$source getMTerm] getName]"] $end]
    }
  }
}

if {$corner eq "ff"} {
  set table [open $out/${corner}_hold_buffers.tsv w]
  puts $table "buffer\tcell\tarea_um2\tstart\tstart_clock\tend\tend_clock\tend_kind\tslack_ps\tsource"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    set worst ""
    foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst ne ""} {
      set start [get_property $worst startpoint]
      set end [get_property $worst endpoint]
      set slack [format %.1f [get_property $worst slack]]
      set source path
    } else {
      lassign [follow_buffers $inst] start end
      set slack -
      set source wiring
    }
    set end_kind [expr {[get_property $end is_port] ? "port" :
      ([cell_of [get_property $end instance]] in $macros ? "macro" : "register")}]
    puts $table [join [list $name [$master getName] [format %.4f $area] \
      [get_full_name $start] [pin_clock $start] \
      [get_full_name $end] [pin_clock $end] $end_kind $slack $source] "\t"]
  }
  close $table
}
