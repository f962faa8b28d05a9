source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
source flow/late_stage.tcl
source $skew_schedule
set_thread_count $::env(THREADS)
load_corners placed
set block [ord::get_db_block]

# RESET PORT BUFFERS
# The reset ports' assertion bound is one core_clk period, and at 1 GHz the setup repair of this stage took
# every buffer off core_rst_n, which the sign-off fails. Each reset port's net and its one buffer stay as placed.
foreach port [get_ports {*_rst_n}] {
  set net [[$block findBTerm [get_name $port]] getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# SCAN INPUT BUFFERS
# The port buffering of placement passes over the scan inputs, which functional mode holds at 0, so each gets
# its own buffer here.
set index 0
foreach port [get_ports {scan_in[*]}] {
  set net [[$block findBTerm [get_name $port]] getNet]
  set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} continue
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $scan_input_buffer \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
  incr index
}
puts "cts: $index scan inputs buffered"

# SRAM CLOCK PINS
# The tree builder would put the nine macros on a tree of their own, clocked well before the registers. Their
# clock pins leave the clock nets here and join the register tree at their scheduled latency afterwards.
set macro_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set root core_clk
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set root "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  dict set macro_roots [$inst getName] $root
  $pin disconnect
}

# GATE BRANCHES
# The inferred gates of each clock net, and each engine, get a branch of their own (see flow/clock_gates.tcl).
source flow/clock_gates.tcl
set branches [gate_branches]
global_connect
puts "cts: [llength [inferred_gates]] inferred clock gates on [dict size $branches] branches"

# TREES
# core_clk, rx_clk, ppi_clk and apb_clk, each from its port, with the gated engine branches balanced in.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_timing \
  -clk_nets [concat {core_clk rx_clk ppi_clk apb_clk} [lmap net [dict keys $branches] { $net getName }]]
set ::clock_tree_built 1

# LOCKUP LATCHES ON THEIR FLOPS' LEAVES
# A latch behind an engine gate was a sink of the gate's net, and the tree builder hangs it on the leaf nearest
# to it, which need not be the leaf of the flop that launches into it. It goes back to that flop's own leaf.
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set launch [[[$inst findITerm D] getNet] getFirstOutput]
  if {$launch eq "NULL" || [[$launch getMTerm] getName] ne "QN"} { error "cts: [$inst getName] is not driven by a flop" }
  set leaf [[[$launch getInst] findITerm CLK] getNet]
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq $leaf} continue
  $clock disconnect
  $clock connect $leaf
  incr moved
}
puts "cts: $moved lockup latches moved to their launching flops' leaves"

read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCHES ON THE TRUNK
set trunk_root [lindex [dict get [clock_roots $branches] core_clk] 0]
set branch_targets [join_branches $branches]
set branch_targets [refine_branches $branches $branch_targets]
set table [open $::env(REPORT_DIR)/cts_clock_gates.tsv w]
puts $table "gate\tmaster\tregisters\tclock_pin_ps\tregisters_ps"
foreach gate [inferred_gates] {
  set sinks [sinks_behind [[$gate findITerm GCLK] getNet]]
  puts $table [join [list [plain_name [$gate getName]] [[$gate getMaster] getName] [llength $sinks] \
    [format %.1f [arrival [$gate findITerm CLK]]] [format %.1f [mean_arrival $sinks]]] "\t"]
}
close $table

# Clock nets reached from a root through the tree's buffers and inverters, root net first.
proc tree_nets {root_net} {
  set nets [list $root_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
      # the branches of the inferred gates take no macro, whose load would slow them against the target
      if {[string match gate_root_buffer_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  return $nets
}

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc root_net {root} {
  if {$root eq "core_clk"} { return $::root_buffer_net }
  lassign [split $root /] inst pin
  return [[[[ord::get_db_block] findInst $inst] findITerm $pin] getNet]
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }
  return 0.0
}

# BASE GROUP
set base_pins [base_group_pins]
set base_times [lmap pin $base_pins { get_property $pin arrival_max_rise }]
puts [format "cts: core_clk base group %d sinks, late latency at SS %.1f to %.1f, mean %.1f ps" [llength $base_times] \
  [tcl::mathfunc::min {*}$base_times] [tcl::mathfunc::max {*}$base_times] [mean_latency $base_pins]]

# MACRO GROUPS
# Each macro gets a clock buffer of its own beside its clock pin, fed from the tree net whose arrival, with the
# wire and the buffer, comes nearest the target. The 25 fF macro pin then hangs on a short wire, and the long
# wire carries only a buffer input. Nets of the root are left alone, since a long wire there would slow the whole
# tree; a macro on core_clk may instead take a drive buffer of its own beside the root buffer, which reaches it
# earlier than the first levels do where the tree has no early net near it. The wire is first priced at
# 0.2 ps/um and then as measured, for up to eight tries, in two rounds, since the taps move the base group a
# little. The targets allow for the routed wires, which make the macro pins later against the registers than the
# placement estimate does.
proc tap_candidates {root x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set candidates {}
  foreach net [tree_nets [root_net $root]] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [regexp {^sram_clock} [$net getName]]} continue
    set arrival [driver_arrival $net]
    if {$arrival < 60.0} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lappend candidates [list $net $arrival [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
  }
  return $candidates
}

# Tries taps for one macro's buffer and leaves it on the best; returns {net arrival_at_pin tap_arrival}.
proc hang_macro {name buffer root target {drive ""}} {
  set pin [[[ord::get_db_block] findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set candidates [tap_candidates $root $x $y]
  if {$drive ne ""} {
    lassign [[$drive findITerm Y] getAvgXY] found driver_x driver_y
    set dbu [[ord::get_db_block] getDefUnits]
    set feed [[$drive findITerm Y] getNet]
    lappend candidates [list $feed [driver_arrival $feed] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
  }
  set wire_ps_per_um 0.2
  set best {}
  set tried {}
  for {set try 0} {$try < 8} {incr try} {
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
      lassign $candidate net arrival distance
      if {[lsearch -exact $tried $net] >= 0} continue
      list [expr {abs($arrival + 25.0 + $wire_ps_per_um * $distance - $target)}] {*}$candidate
    }]]
    if {![llength $ranked]} break
    lassign [lindex $ranked 0] error net arrival distance
    lappend tried $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set at [late_arrival "$name/clk"]
    if {![llength $best] || abs($at - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $at $arrival]
    }
    if {abs($at - $target) <= 4.0} break
    if {$distance > 10.0} { set wire_ps_per_um [expr {max(0.0, ($at - $arrival - 25.0) / $distance)}] }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 0]
  return $best
}

set macro_offsets {}
dict for {name root} $macro_roots {
  dict set macro_offsets $name [macro_offset [[[$block findInst $name] getMaster] getName]]
}
# The net that the core_clk root buffer drives, and the buffer's place, for the drive buffers.
# The clock's own root buffer beside the port, ahead of the trunk and the branches.
set clock_root [$block findInst clock_root_buffer_core_clk]
set root_buffer_net [[$clock_root findITerm Y] getNet]
set root_buffer_location [$clock_root getLocation]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
set macro_drives {}
set index 0
dict for {name root} $macro_roots {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set macro_net [odb::dbNet_create $block "sram_clock_$index"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set macro_buffers $name $buffer
  if {$root eq "core_clk"} {
    set drive [odb::dbInst_create $block [[ord::get_db] findMaster $macro_drive_buffer] "sram_clock_drive_$index"]
    set feed_net [odb::dbNet_create $block "sram_clock_feed_$index"]
    $feed_net setSigType CLOCK
    [$drive findITerm A] connect $root_buffer_net
    [$drive findITerm Y] connect $feed_net
    $drive setLocation {*}$root_buffer_location
    $drive setPlacementStatus PLACED
    dict set macro_drives $name $drive
  }
  incr index
}
detailed_placement
estimate_parasitics -placement

# The buffer's size then trims the arrival, since the tree's levels lie some 40 ps apart.
proc trim_buffer {name buffer target} {
  set best {}
  foreach size $::macro_clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set at [late_arrival "$name/clk"]
    if {![llength $best] || abs($at - $target) < abs([lindex $best 1] - $target)} { set best [list $size $at] }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  return [lindex $best 0]
}

for {set round 0} {$round < 2} {incr round} {
  set base_mean [mean_latency $base_pins]
  set taps {}
  dict for {name root} $macro_roots {
    set target [expr {$base_mean + [dict get $macro_offsets $name] - $macro_clock_bias}]
    set buffer [dict get $macro_buffers $name]
    $buffer swapMaster [[ord::get_db] findMaster $macro_clock_buffer]
    set drive [expr {[dict exists $macro_drives $name] ? [dict get $macro_drives $name] : ""}]
    dict set taps $name [hang_macro $name $buffer $root $target $drive]
    trim_buffer $name $buffer $target
  }
}

# The macros' buffers load the trunk, so the branches take one more round, and the macros follow.
set branch_targets [refine_branches $branches $branch_targets]
# A macro that is still early takes pads ahead of its buffer, then its buffer's size again.
foreach {name root} $macro_roots {
  set buffer [dict get $macro_buffers $name]
  set target [expr {[mean_latency $base_pins] + [dict get $macro_offsets $name] - $macro_clock_bias}]
  trim_buffer $name $buffer $target
  for {set count 0} {$count < 4 && [late_arrival "$name/clk"] < $target - $macro_pad_threshold} {incr count} {
    incr ::clock_pads
    insert_buffer -buffer_cell $macro_pad_buffer -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name clock_pad_buffer_$::clock_pads -net_name clock_pad_$::clock_pads
    estimate_parasitics -placement
    trim_buffer $name $buffer $target
  }
}

# Drive buffers that no macro took go.
dict for {name drive} $macro_drives {
  set feed [[$drive findITerm Y] getNet]
  set loads 0
  foreach iterm [$feed getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads} continue
  odb::dbInst_destroy $drive
  odb::dbNet_destroy $feed
}
detailed_placement
estimate_parasitics -placement
set base_mean [mean_latency $base_pins]
set table [open $::env(REPORT_DIR)/cts_macro_taps.tsv w]
puts $table "macro\troot\ttap_net\ttap_ps\tbuffer\tclock_pin_ps\ttarget_ps"
dict for {name tap} $taps {
  lassign $tap net at arrival
  # the tap as it stands, since a pad that the branches gave up may have taken its net
  set net [[[dict get $macro_buffers $name] findITerm A] getNet]
  puts $table [join [list [plain_name $name] [dict get $macro_roots $name] [$net getName] [format %.1f $arrival] \
    [[[dict get $macro_buffers $name] getMaster] getName] [format %.1f [late_arrival "$name/clk"]] \
    [format %.1f [expr {$base_mean + [dict get $macro_offsets $name] - $macro_clock_bias}]]] "\t"]
}
close $table
puts [format "cts: base group mean %.1f ps" $base_mean]

# TRUNK
# Nets of the core_clk tree that drive no register run on M6 and M7, so that the far macros can be reached early.
foreach net [tree_nets [root_net core_clk]] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1; break }
  }
  if {!$leaf} { set_net_routing -layers $clock_trunk_layers [get_nets [$net getName]] }
}
set_net_routing -layers $clock_trunk_layers [get_nets sram_clock_*]

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set table [open $::env(REPORT_DIR)/cts_sinks.tsv w]
puts $table "pin\tlate_ss_ps"
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  puts $table "[get_full_name $pin]\t[format %.1f [get_property $pin arrival_max_rise]]"
}
close $table
report_clock_latency -clocks core_clk > $::env(REPORT_DIR)/cts_latency.rpt
write_figures cts

save_stage cts
