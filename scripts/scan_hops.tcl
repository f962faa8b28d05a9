source flow/settings.tcl
source flow/late_settings.tcl
source $scan_chain_table
set corner $::env(HOPS_CORNER)
set out $::env(HOPS_DIR)

proc fail {message} {
  puts "scan_hops: FAIL $message"
  exit 1
}

foreach input [list $::env(HOPS_DATABASE) $::env(HOPS_SPEF) $::env(HOPS_CHAINS)] {
  if {![file isfile $input] || [file size $input] == 0} { fail "no input at $input" }
}
set_thread_count $::env(HOPS_THREADS)

# ONE CORNER, SIGN-OFF PARASITICS, ONE MODE
# Functional mode times the hops too, since the scan input's hold check does not depend on the scan enable.
set vt_corner [string toupper $corner]
foreach lib [concat [corner_libs $vt_corner] [slvt_libs $vt_corner] $macro_libs] { read_liberty $lib }
read_db $::env(HOPS_DATABASE)
read_spef $::env(HOPS_SPEF)
set ::clock_tree_built 1
read_sdc [dict get [list shift $sdc_shift func $sdc_func] $::env(HOPS_MODE)]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc plain {name} { string map {\\ {}} $name }
proc area_of {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / $::micron / $::micron}
}
proc is_scan_flop {inst} {
  expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# CLOCK BRANCHES
# A branch is the cell right below the clock's root net, looking through the pads that balance it. A clock
# without a root buffer (apb_clk) is one branch below its port.
set clocks {core_clk rx_clk ppi_clk apb_clk}
set root_nets {}
foreach clock $clocks {
  set net [$block findNet clock_root_$clock]
  if {$net eq "NULL"} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { fail "no clock port $clock" }
    set net [$port getNet]
  }
  dict set root_nets [$net getName] $clock
}

# Pins from the port down to a clock net, and its branch, by net.
set clock_paths {}
set branch_of_net {}
proc trace_clock {net} {
  set name [$net getName]
  if {[dict exists $::clock_paths $name]} { return }
  if {[dict exists $::root_nets $name]} {
    set clock [dict get $::root_nets $name]
    set pins [list $clock]
    if {![llength [$net getBTerms]]} {
      set root [[$net getFirstOutput] getInst]
      lappend pins "[$root getName]/A" "[$root getName]/Y"
    }
    dict set ::clock_paths $name $pins
    dict set ::branch_of_net $name [list $clock ""]
    return
  }
  if {[llength [$net getBTerms]]} { fail "clock net $name reaches a port without a root net" }
  set source [$net getFirstOutput]
  if {$source eq "NULL"} { fail "clock net $name has no driver" }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set iterm [$inst findITerm $input]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "clock path stops at [plain [$inst getName]] ($master)" }
  set upstream [[$iterm getNet] getName]
  trace_clock [$iterm getNet]
  dict set ::clock_paths $name [concat [dict get $::clock_paths $upstream] \
    [list "[$inst getName]/$input" "[$inst getName]/[[$source getMTerm] getName]"]]
  lassign [dict get $::branch_of_net $upstream] clock branch
  if {$branch eq "" && ![string match clock_pad_buffer_* [$inst getName]]} { set branch [$inst getName] }
  dict set ::branch_of_net $name [list $clock $branch]
}

proc branch_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_0_* $name]} { return trunk }
  if {[string match gate_root_buffer_* $name] || [string match *_gates $name]} { return "gate branch" }
  if {[string match ICG* $master]} { return "engine gate" }
  if {$name eq "port_register_root_buffer"} { return "port registers" }
  if {[string match sram_clock_drive_* $name]} { return "macro clock" }
  return other
}

# Every register, latch and macro clock pin on the tree; spare cells are tied off and left out.
set clock_net_of {}
set branch_sinks {}
set branch_flops {}
set branch_leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} continue
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
  } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [$master getName]]} {
    set iterm [$inst findITerm CLK]
  } else continue
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[plain [$inst getName]] has no clock net" }
  set net [$iterm getNet]
  trace_clock $net
  dict set clock_net_of [$inst getName] [$net getName]
  lassign [dict get $branch_of_net [$net getName]] clock branch
  if {$branch eq ""} { fail "[plain [$inst getName]] hangs on the root net of $clock" }
  set key [list $clock $branch]
  dict incr branch_sinks $key
  if {[is_scan_flop $inst]} { dict incr branch_flops $key }
  dict set branch_leaves $key [$net getName] 1
}
set table [open $out/${corner}_branches.tsv w]
puts $table "clock\tbranch\tkind\tsinks\tscan_flops\tleaves"
puts "scan_hops: clock branches at [string toupper $corner]"
dict for {key sinks} $branch_sinks {
  lassign $key clock branch
  set flops [expr {[dict exists $branch_flops $key] ? [dict get $branch_flops $key] : 0}]
  set row [list $clock [plain $branch] [branch_kind [$block findInst $branch]] $sinks $flops \
    [dict size [dict get $branch_leaves $key]]]
  puts $table [join $row "\t"]
  puts [format "  %-8s %-44s %-15s %6d sinks %6d scan flops %4d leaves" {*}$row]
}
close $table

# SCAN CHAINS
# Each scan input is traced back to its source through buffers, inverters and lockup latches. The source is a
# scan flop (its QN) or a scan_in port. Repair can leave inverter pairs on a QN net that also feeds logic.
proc trace_scan {net sink} {
  set elements {}
  while 1 {
    if {$net eq "NULL"} { fail "$sink is not connected" }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [list [$port getName] $elements] }
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL"} { fail "the scan path into $sink has no driver" }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$source getMTerm] getName] eq "QN"} {
      return [list [$inst getName] $elements]
    }
    if {[string match scan_lockup_* [$inst getName]] && [string match DLL* $master]} {
      set elements [linsert $elements 0 [$inst getName]]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set elements [linsert $elements 0 [$inst getName]]
      set net [[$inst findITerm A] getNet]
    } else {
      fail "the scan path into $sink passes [plain [$inst getName]] ($master)"
    }
  }
}

set next {}
set flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr flops
  set capture [$inst getName]
  lassign [trace_scan [[$inst findITerm SI] getNet] "[plain $capture]/SI"] launch elements
  if {[dict exists $next $launch]} {
    fail "[plain $launch] feeds both [plain [lindex [dict get $next $launch] 0]] and [plain $capture]"
  }
  dict set next $launch [list $capture $elements]
}
if {!$flops} { fail "no scan flops in $::env(HOPS_DATABASE)" }

set chain_count 0
foreach {clock first last} $scan_chains { set chain_count [expr {max($chain_count, $last + 1)}] }
foreach {clock first last} $scan_chains {
  for {set chain $first} {$chain <= $last} {incr chain} { set chain_clock($chain) $clock }
}
set chain_flops {}
set hops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL" || [$block findBTerm "scan_in\[$chain\]"] eq "NULL"} { fail "no scan ports of chain $chain" }
  lassign [trace_scan [$output getNet] "scan_out\[$chain\]"] last_flop elements
  dict set next $last_flop [list "scan_out\[$chain\]" $elements]
  set launch "scan_in\[$chain\]"
  set count 0
  while 1 {
    if {![dict exists $next $launch]} {
      fail "chain $chain ends at [plain $launch] without reaching scan_out\[$chain\]"
    }
    lassign [dict get $next $launch] capture elements
    lappend hops [list $chain $count $launch $capture $elements]
    if {$capture eq "scan_out\[$chain\]"} break
    incr count
    if {$count > $flops} { fail "chain $chain loops" }
    set launch $capture
  }
  dict set chain_flops $chain $count
}

# Flops per chain against the stage's chain report, and every scan flop on a chain.
set report [open $::env(HOPS_CHAINS)]
gets $report
set listed 0
while {[gets $report line] >= 0} {
  lassign [split $line "\t"] chain clock count
  if {![string is integer -strict $chain] || ![string is integer -strict $count]} {
    fail "cannot parse '$line' in $::env(HOPS_CHAINS)"
  }
  if {![dict exists $chain_flops $chain]} { fail "chain $chain of $::env(HOPS_CHAINS) is not in the layout" }
  if {[dict get $chain_flops $chain] != $count} {
    fail "chain $chain holds [dict get $chain_flops $chain] flops, the chain report $count"
  }
  incr listed
}
close $report
if {$listed != $chain_count} { fail "the chain report lists $listed chains, the constraints $chain_count" }
set chained [tcl::mathop::+ {*}[dict values $chain_flops]]
if {$chained != $flops} { fail "$flops scan flops, $chained on the chains" }

# PARASITICS
# Every driver on a hop and on the clock paths of its flops must be annotated from the SPEF. The timer's
# report lists the unannotated drivers under a first count and the partly annotated ones under a second.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set section -1
set missing {{} {}}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[llength [split $line]] > 1} {
    incr section
    regexp {\d+} $line total($section)
  } elseif {$section >= 0} {
    lset missing $section [concat [lindex $missing $section] [list [plain $line]]]
  }
}
if {$section != 1} { fail "cannot read the parasitic annotation report" }
if {$total(1) > 0} { fail "$total(1) drivers are partly annotated by $::env(HOPS_SPEF): it does not match the layout" }
set unannotated {}
foreach pin [lindex $missing 0] { dict set unannotated $pin 1 }

# HOPS
# The hold slack is taken on the worse edge at the capture pin, and the hold buffers' delay on that edge from
# the input of each buffer to the next pin on the hop.
proc pin_of {name} {
  if {[string first / $name] < 0} { return [get_ports [string map {[ \\[ ] \\]} $name]] }
  get_pins $name
}
proc check_annotated {name} {
  if {[dict exists $::unannotated [plain $name]]} { fail "driver [plain $name] has no parasitics in $::env(HOPS_SPEF)" }
}
proc worst_edge {pin} {
  set rise [get_property $pin slack_min_rise]
  set fall [get_property $pin slack_min_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || min($rise, $fall) > 1e6} {
    fail "no hold check at [get_full_name $pin]"
  }
  expr {$rise < $fall ? [list rise $rise] : [list fall $fall]}
}
proc input_of {element} {
  expr {[string match scan_lockup_* $element] ? "$element/D" : "$element/A"}
}

set rows {}
set derate_pins {}
foreach hop $hops {
  lassign $hop chain position launch capture elements
  set launch_is_port [string match scan_in* $launch]
  set capture_is_port [string match scan_out* $capture]
  set end [expr {$capture_is_port ? $capture : "$capture/SI"}]
  # functional mode holds the scan inputs constant and leaves the scan outputs without a hold check
  if {$::env(HOPS_MODE) eq "func" && ($launch_is_port || $capture_is_port)} continue
  if {!$launch_is_port} { check_annotated "$launch/QN" }

  # Segments between latches, each ending at a latch D or the capture pin
  set hold_count 0
  set hold_area 0.0
  set hold_delay 0.0
  set hold_names {}
  set other_cells 0
  set latches 0
  set latch_area 0.0
  set latch_slack ""
  set estimate ""
  set segment {}
  foreach element [concat $elements [list ""]] {
    if {$element ne "" && ![string match scan_lockup_* $element]} {
      lappend segment $element
      check_annotated "$element/Y"
      continue
    }
    set segment_end [expr {$element eq "" ? $end : "$element/D"}]
    lassign [worst_edge [pin_of $segment_end]] edge slack
    set segment_names {}
    set delay 0.0
    for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
      set cell [lindex $segment $index]
      set after [expr {$index + 1 < [llength $segment] ? [input_of [lindex $segment $index+1]] : $segment_end}]
      set output_edge $edge
      if {[string match INV* [[[$::block findInst $cell] getMaster] getName]]} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      if {![regexp {^hold[0-9]+$} $cell]} { incr other_cells; continue }
      set delay [expr {$delay + [get_property [pin_of $after] arrival_min_$output_edge] - \
        [get_property [get_pins $cell/A] arrival_min_$edge]}]
      incr hold_count
      set hold_area [expr {$hold_area + [area_of [$::block findInst $cell]]}]
      set segment_names [linsert $segment_names 0 $cell]
    }
    lappend hold_names {*}$segment_names
    set hold_delay [expr {$hold_delay + $delay}]
    set without [expr {$slack - $delay}]
    if {$estimate eq "" || $without < $estimate} { set estimate $without }
    if {$element eq ""} {
      set hold_slack $slack
    } else {
      incr latches
      set latch_area [expr {$latch_area + [area_of [$::block findInst $element]]}]
      if {$latch_slack eq "" || $slack < $latch_slack} { set latch_slack $slack }
      check_annotated "$element/Q"
    }
    set segment {}
  }

  # Clock paths of the two flops
  if {$launch_is_port} {
    set launch_net ""
    lassign {- -} launch_branch launch_leaf
  } else {
    set launch_net [dict get $clock_net_of $launch]
    set launch_branch [lindex [dict get $branch_of_net $launch_net] 1]
    set launch_leaf $launch_net
  }
  if {$capture_is_port} {
    set capture_net ""
    lassign {- -} capture_branch capture_leaf
  } else {
    set capture_net [dict get $clock_net_of $capture]
    set capture_branch [lindex [dict get $branch_of_net $capture_net] 1]
    set capture_leaf $capture_net
  }
  if {$launch_is_port} {
    set class "scan input"
  } elseif {$capture_is_port} {
    set class "scan output"
  } elseif {$launch_net eq $capture_net} {
    set class "same leaf"
  } elseif {$launch_branch eq $capture_branch} {
    set class "same branch"
  } else {
    set class "other branch"
  }
  set common -
  if {!$launch_is_port && !$capture_is_port} {
    set launch_path [dict get $clock_paths $launch_net]
    set capture_path [dict get $clock_paths $capture_net]
    if {[lindex $launch_path 0] ne [lindex $capture_path 0]} {
      fail "[plain $launch] and [plain $capture] on chain $chain hang on different clocks"
    }
    foreach a $launch_path b $capture_path {
      if {$a ne $b} break
      set common $a
    }
    foreach pin [concat $launch_path $capture_path] {
      if {[string match */Y $pin] || [string match */GCLK $pin]} { check_annotated $pin }
    }
    dict set derate_pins $common 1
  }
  foreach inst [list $launch $capture] {
    if {[string match scan_* $inst]} continue
    dict set derate_pins "$inst/CLK" 1
  }
  lappend rows [list $chain $position $launch $capture $class $launch_branch $capture_branch $launch_leaf \
    $capture_leaf $latches $latch_area $hold_count $hold_area $hold_delay $other_cells $hold_slack $latch_slack \
    $common $estimate $hold_names]
}

# CLOCK ARRIVALS WITH AND WITHOUT DERATES
# The derate loss is measured: arrivals with the SDC's derates, then again with every derate removed.
set arrival {}
dict for {pin dummy} $derate_pins {
  set object [pin_of $pin]
  dict set arrival $pin [list [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
}
unset_timing_derate
dict for {pin dummy} $derate_pins {
  set object [pin_of $pin]
  dict lappend arrival $pin [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]
}

# TABLE OF HOPS
proc ps {value} { expr {$value eq "" || $value eq "-" ? "-" : [format %.1f $value]} }
set table [open $out/${corner}_hops.tsv w]
puts $table "# Scan hops at [string toupper $corner] in shift mode, written by scripts/scan_hops.tcl from\
  [file normalize $::env(HOPS_DATABASE)] and [file normalize $::env(HOPS_SPEF)]."
puts $table "# slack_without_buffers_ps is an estimate: the hold slack less the delay of the hold buffers on the hop,\
  which leaves out the wire that would replace them."
puts $table [join {chain position launch capture class launch_branch capture_branch launch_leaf capture_leaf latches
  latch_area_um2 hold_buffers hold_buffer_area_um2 hold_buffer_delay_ps other_cells hold_slack_ps latch_slack_ps
  launch_early_ps capture_late_ps common_pin common_early_ps common_late_ps skew_ps derate_loss_ps
  slack_without_buffers_ps hold_buffer_names} "\t"]
set classes {}
foreach row $rows {
  lassign $row chain position launch capture class launch_branch capture_branch launch_leaf capture_leaf latches \
    latch_area hold_count hold_area hold_delay other_cells hold_slack latch_slack common estimate hold_names
  lassign {- - - - - - -} launch_early capture_late common_early common_late skew loss
  if {![string match scan_* $launch]} {
    set launch_early [lindex [dict get $arrival $launch/CLK] 0]
    set launch_nominal [lindex [dict get $arrival $launch/CLK] 2]
  }
  if {![string match scan_* $capture]} {
    set capture_late [lindex [dict get $arrival $capture/CLK] 1]
    set capture_nominal [lindex [dict get $arrival $capture/CLK] 3]
  }
  if {$common ne "-"} {
    lassign [dict get $arrival $common] common_early common_late common_nominal_early common_nominal_late
    set skew [expr {$capture_late - $launch_early}]
    set loss [expr {($capture_late - $capture_nominal) - ($common_late - $common_nominal_late) + \
      ($launch_nominal - $launch_early) - ($common_nominal_early - $common_early)}]
  }
  puts $table [join [list $chain $position [plain $launch] [plain $capture] $class [plain $launch_branch] \
    [plain $capture_branch] [plain $launch_leaf] [plain $capture_leaf] $latches [format %.4f $latch_area] $hold_count \
    [format %.4f $hold_area] [ps $hold_delay] $other_cells [ps $hold_slack] [ps $latch_slack] [ps $launch_early] \
    [ps $capture_late] [plain $common] [ps $common_early] [ps $common_late] [ps $skew] [ps $loss] [ps $estimate] \
    [expr {[llength $hold_names] ? [join $hold_names ,] : "-"}]] "\t"]
  dict incr classes $class
}
close $table
puts "scan_hops: [string toupper $corner]: $chain_count chains, $flops scan flops, [llength $rows] hops\
  ([join [lmap {class count} $classes { string cat "$count $class" }] {, }])"
