# STAGE FILES AFTER PLACEMENT
# Both corners and the SLVT cells are loaded; behind the tree the port budgets are read again against it.
proc load_corners {name {sdc ""}} {
  if {$sdc eq ""} { set sdc $::sdc_func }
  # The SLVT masters join the database before any Liberty is read, or they are all barred.
  define_corners {*}$::corners
  read_db $::stage_dir/$name.odb
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} { read_lef $::slvt_lef }
  dict for {corner files} $::corner_libs {
    foreach lib $files { read_liberty -corner $corner $lib }
  }
  if {$name ne "placed"} { set ::clock_tree_built 1 }
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$name ne "placed"} { set_propagated_clock [all_clocks] }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICGx*DC*}
}

proc set_via_resistance {} {
  dict for {layer ohms} $::via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}

# The timer sees extracted wires at once only with -for_timing.
proc routed_parasitics {{for_timing 1}} {
  set_via_resistance
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}[expr {$for_timing ? "-for_timing" : ""}]
}

# CORE_CLK GROUPS
# The base group is every core_clk register clock pin, macros and clock gates left out.
proc base_group_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} continue
    lappend pins $pin
  }
  return $pins
}

# Mean late latency at SS.
proc mean_latency {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Offset of a macro master's group from the base group's mean, from the skew schedule.
proc macro_offset {master} {
  foreach {group offset sinks} $::skew_groups {
    if {[dict exists $sinks masters] && $master in [dict get $sinks masters]} { return $offset }
  }
  error "macro master $master is in no group of the skew schedule"
}

# FIGURES
# Cells, area and SLVT share without taps, fillers and macros, and the worst slack of each check at each corner.
proc count_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return [list $cells $slvt $area]
}

proc write_figures {stage} {
  set metrics [open $::env(REPORT_DIR)/${stage}_metrics.txt w]
  foreach corner $::corners {
    puts $metrics "setup_wns_${corner}_ps [format %.1f [worst_slack -max -scene $corner]]"
    puts $metrics "setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -scene $corner]]"
    puts $metrics "hold_wns_${corner}_ps [format %.1f [worst_slack -min -scene $corner]]"
    puts $metrics "hold_tns_${corner}_ps [format %.1f [total_negative_slack -min -scene $corner]]"
  }
  lassign [count_cells] cells slvt area
  puts $metrics "cells $cells"
  puts $metrics "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  puts $metrics "cell_area_um2 [format %.1f $area]"
  puts $metrics "utilization_pct [format %.1f [expr {100 * [rsz::utilization]}]]"
  close $metrics
  set reports $::env(REPORT_DIR)
  foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 > $reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
}
