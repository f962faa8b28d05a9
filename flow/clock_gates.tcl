# CLOCK GATES
# The gates that synthesis infers come one for each enable, or several that split a wide enable by drive, with
# no regard to where their registers are. After global placement each enable's registers are cut into local
# clusters and every cluster gets a gate of its own beside it (clones of the first gate, same clock, enable and
# test enable). Before the tree is built the gates of each clock net move onto a branch of their own, and the
# tree builder builds every branch apart. The branches then join the trunk where their latency puts their
# registers on the clock's mean.

# Gates that synthesis inferred: every kit gate outside the clock_gate wrapper.
proc inferred_gates {} {
  set engine_paths [wrapper_paths clock_gate]
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    if {[under_any [plain_name [$inst getName]] $engine_paths]} continue
    lappend gates $inst
  }
  return $gates
}

proc gate_master {count} {
  foreach {most master} $::clock_gate_sizes {
    if {$count <= $most} { return $master }
  }
  return [lindex $::clock_gate_sizes end]
}

# Splits items {object x y} into groups of at most size items and span, cutting the longer side at its middle
# item each time.
proc local_clusters {items size span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && max($width, $height) <= $span} { return [list $items] }
  if {[llength $items] < 2} { return [list $items] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [local_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [local_clusters [lrange $sorted $cut end] $size $span]]
}

# CLONING BY LOCATION
proc cluster_clock_gates {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set span [expr {round($::clock_gate_cluster_span * $dbu)}]
  # enables: gates that share clock, enable and test enable
  set groups {}
  foreach gate [inferred_gates] {
    set key [lmap pin {CLK ENA} { [[$gate findITerm $pin] getNet] getName }]
    dict lappend groups $key $gate
  }
  set before 0
  set after 0
  set table [open $::env(REPORT_DIR)/clock_gate_clusters.tsv w]
  puts $table "gate\tmaster\tregisters\tspan_um\tx_um\ty_um"
  dict for {key gates} $groups {
    incr before [llength $gates]
    set items {}
    foreach gate $gates {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm [expr {round($x)}] [expr {round($y)}]]
      }
    }
    if {![llength $items]} continue
    set first [lindex $gates 0]
    set clusters [local_clusters $items $::clock_gate_cluster_size $span]
    set index 0
    foreach cluster $clusters {
      if {$index < [llength $gates]} {
        set gate [lindex $gates $index]
        set net [[$gate findITerm GCLK] getNet]
      } else {
        set gate [odb::dbInst_create $block [$first getMaster] "[$first getName]_clone_$index"]
        foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$first findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$first getName]_gclk_$index"]
        [$gate findITerm GCLK] connect $net
      }
      $net setSigType CLOCK
      set sx 0
      set sy 0
      foreach item $cluster {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
        incr sx [lindex $item 1]
        incr sy [lindex $item 2]
      }
      set count [llength $cluster]
      $gate swapMaster [$db findMaster [gate_master $count]]
      $gate setLocation [expr {$sx / $count}] [expr {$sy / $count}]
      $gate setPlacementStatus PLACED
      set xs [lmap item $cluster { lindex $item 1 }]
      set ys [lmap item $cluster { lindex $item 2 }]
      set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      puts $table [join [list [plain_name [$gate getName]] [[$gate getMaster] getName] $count [format %.1f $extent] \
        [format %.1f [expr {$sx / $count / double($dbu)}]] [format %.1f [expr {$sy / $count / double($dbu)}]]] "\t"]
      incr index
      incr after
    }
    # gates that no cluster took go
    foreach gate [lrange $gates $index end] {
      set net [[$gate findITerm GCLK] getNet]
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
    }
  }
  close $table
  connect_test_enables
  name_clock_gates
  puts "clock_gates: [dict size $groups] enables, $before gates from synthesis, $after after cloning by location"
}

# Synthesis names its gates by number. Each gate takes the name of the register bank that holds most of its
# registers, so that reports and the hand-off netlist say what it gates.
proc name_clock_gates {} {
  set block [ord::get_db_block]
  set taken {}
  foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [inferred_gates]] {
    set banks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      # the database keeps the escapes of the registers' names, and the gate's name must keep them too
      set name [[$iterm getInst] getName]
      regsub {\$_.*$} $name "" name
      regsub {(\\\[[0-9]+\\\])+$} $name "" name
      dict incr banks $name
    }
    if {![dict size $banks]} continue
    set bank [lindex [lsort -stride 2 -index 1 -integer -decreasing $banks] 0]
    set name "${bank}_clock_gate"
    for {set index 1} {[dict exists $taken $name]} {incr index} { set name "${bank}_clock_gate_$index" }
    dict set taken $name 1
    $gate rename $name
  }
}

# Each inferred gate takes its test enable from the nearest net of the scan_en tree that feeds scan flops and has
# room, since the copies would otherwise all load the net of the gate that they copy.
proc connect_test_enables {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    lassign [$driver getLocation] x y
    dict set leaves [$net getName] [list $net $x $y $loads]
  }
  if {![dict size $leaves]} { error "connect_test_enables: no leaf of the scan_en tree" }
  foreach gate [inferred_gates] {
    set pin [$gate findITerm SE]
    set old [$pin getNet]
    lassign [$gate getLocation] gx gy
    set best {}
    dict for {name leaf} $leaves {
      lassign $leaf net x y loads
      if {$net ne $old && $loads >= $::scan_enable_fanout + 2} continue
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $name] }
    }
    set name [lindex $best 1]
    lassign [dict get $leaves $name] net x y loads
    if {$net eq $old} continue
    $pin disconnect
    $pin connect $net
    dict set leaves $name [list $net $x $y [expr {$loads + 1}]]
    if {$old ne "NULL" && [dict exists $leaves [$old getName]]} {
      lassign [dict get $leaves [$old getName]] onet ox oy oloads
      dict set leaves [$old getName] [list $onet $ox $oy [expr {$oloads - 1}]]
    }
  }
}

# Clock port behind a net, through buffers, inverters and gates.
proc net_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "net_clock_port: [$net getName] has no driver" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    set net [$input getNet]
  }
  error "net_clock_port: no port within 32 levels"
}

# BRANCHES
# Each clock net that drives inferred gates gives them a branch of their own: behind an engine gate a copy of
# that gate (same clock, enable and test enable), elsewhere a root buffer. Each engine gate is a branch too,
# since the tree builder does not balance the nets that it is given. Every branch root stands beside the clock
# port and the tree builder takes each branch from there, so that the net that feeds the roots stays short: on
# a long one the router's timer and the sign-off's read the wire up to three times apart. Returns {net_to_build root_instance ...}.
proc gate_branches {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set engine_paths [wrapper_paths clock_gate]
  set by_net {}
  foreach gate [inferred_gates] {
    dict lappend by_net [[$gate findITerm CLK] getNet] $gate
  }
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    if {![under_any [plain_name [$inst getName]] $engine_paths]} continue
    $inst swapMaster [$db findMaster $::engine_gate_cell]
    $inst setLocation {*}[port_location [net_clock_port [[$inst findITerm CLK] getNet]]]
    dict set branches [[$inst findITerm GCLK] getNet] $inst
  }
  set index 0
  dict for {net gates} $by_net {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match ICGx* [[$driver getMaster] getName]]} {
      set root [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_gates"]
      foreach pin {CLK ENA SE} { [$root findITerm $pin] connect [[$driver findITerm $pin] getNet] }
      set output GCLK
    } else {
      set root [odb::dbInst_create $block [$db findMaster $::clock_gate_root_buffer] "gate_root_buffer_$index"]
      [$root findITerm A] connect $net
      set output Y
    }
    set branch [odb::dbNet_create $block "gate_clock_$index"]
    $branch setSigType CLOCK
    [$root findITerm $output] connect $branch
    set sx 0
    set sy 0
    foreach gate $gates {
      set pin [$gate findITerm CLK]
      $pin disconnect
      $pin connect $branch
      lassign [$gate getLocation] x y
      incr sx $x
      incr sy $y
    }
    $root setLocation {*}[port_location [net_clock_port $net]]
    $root setPlacementStatus PLACED
    dict set branches $branch $root
    incr index
  }

  # The registers behind the ptp_time_ns inputs set the latency that the top balances to, so they get a branch of
  # their own with a target of its own.
  set port_net [$block findNet core_clk]
  set root [odb::dbInst_create $block [$db findMaster $::clock_gate_root_buffer] port_register_root_buffer]
  set branch [odb::dbNet_create $block port_register_clock]
  $branch setSigType CLOCK
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $branch
  $root setLocation {*}[port_location core_clk]
  $root setPlacementStatus PLACED
  set count 0
  foreach cell [get_fanout -from [get_ports {ptp_time_ns[*]}] -endpoints_only -only_cells] {
    set pin [[$block findInst [get_full_name $cell]] findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne $port_net} continue
    $pin disconnect
    $pin connect $branch
    incr count
  }
  if {!$count} { error "gate_branches: no port register on core_clk" }
  dict set branches $branch $root
  dict set ::root_targets port_register_root_buffer $::port_register_target
  puts "clock_gates: $count port registers on a branch of their own"
  return $branches
}

# Middle of a port's pin, pulled into the core.
proc port_location {port} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  return [list $x $y]
}

# Instances at a branch root's input and output.
proc root_pins {root} {
  if {[string match ICGx* [[$root getMaster] getName]]} { return [list [$root findITerm CLK] [$root findITerm GCLK]] }
  return [list [$root findITerm A] [$root findITerm Y]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Register clock pins behind a net, through buffers, inverters and gates; macros left out.
proc sinks_behind {net} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      set name [$master getName]
      if {[regexp {^(BUF|CKINV|INV)} $name]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match ICGx* $name]} {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set times [lmap iterm $iterms { arrival $iterm }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Nets of the trunk of one clock: from the port through buffers and inverters, without the branches.
proc trunk_nets {port branch_roots} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $branch_roots $inst] >= 0} continue
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

# JOINING THE BRANCHES
set clock_pads 0
set root_targets {}

# A root's own target where it has one, else the clock's.
proc root_target {root target} {
  if {[dict exists $::root_targets [$root getName]]} { return [dict get $::root_targets [$root getName]] }
  return $target
}
# Each clock gets a root buffer beside its port, and the trunk's root and every branch root hang on it. Where a
# root would be early, pad buffers go between it and its branch, so that its own output stays early for the
# macros that hang there. The target is the latest of them, and for core_clk at
# least clock_base_target. The trunk comes first in each list of roots.
proc clock_roots {branches} {
  set block [ord::get_db_block]
  set roots {}
  foreach root [dict values $branches] {
    dict lappend roots [net_clock_port [[lindex [root_pins $root] 0] getNet]] $root
  }
  set result {}
  dict for {port branch_roots} $roots {
    set trunk ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $branch_roots [$iterm getInst]] < 0} { set trunk [$iterm getInst] }
    }
    if {$trunk eq ""} { error "clock_roots: no trunk root on $port" }
    dict set result $port [concat [list $trunk] $branch_roots]
  }
  return $result
}

# Register clock pins behind one root, macros and gates' own pins left out.
proc root_sinks {root} {
  return [sinks_behind [[lindex [root_pins $root] 1] getNet]]
}

# The first pad behind a root: the pad that its output drives, if any.
proc first_pad {root} {
  foreach iterm [[[lindex [root_pins $root] 1] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_pad_buffer_* [[$iterm getInst] getName]]} { return [$iterm getInst] }
  }
  return ""
}

proc pad_count {root} {
  set count 0
  set pad [first_pad $root]
  while {$pad ne ""} {
    incr count
    set next ""
    foreach iterm [[[$pad findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clock_pad_buffer_* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
    }
    set pad $next
  }
  return $count
}

proc join_branches {branches} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set targets {}
  dict for {port roots} [clock_roots $branches] {
    set port_net [[$block findBTerm $port] getNet]
    set root [odb::dbInst_create $block [$db findMaster $::clock_gate_root_buffer] "clock_root_buffer_$port"]
    set root_net [odb::dbNet_create $block "clock_root_$port"]
    $root_net setSigType CLOCK
    $root setLocation {*}[port_location $port]
    $root setPlacementStatus PLACED
    foreach other $roots {
      set input [lindex [root_pins $other] 0]
      $input disconnect
      $input connect $root_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    estimate_parasitics -placement
    set means [lmap other $roots { mean_arrival [root_sinks $other] }]
    set common {}
    foreach other $roots mean $means {
      if {![dict exists $::root_targets [$other getName]]} { lappend common $mean }
    }
    set target [tcl::mathfunc::max {*}$common]
    if {$port eq "core_clk"} { set target [expr {max($target, $::clock_base_target)}] }
    foreach other $roots mean $means {
      puts [format "clock_gates: %s root %s, %d sinks at %.1f ps" $port [$other getName] [llength [root_sinks $other]] $mean]
    }
    foreach other $roots { pad_root $other [root_target $other $target] }
    dict set targets $port $target
  }
  return $targets
}

# Pads one root up to the target: whole buffers while the gap is over half a buffer's delay, or fewer where the
# root has come out late, then the first pad's size for the rest.
proc pad_root {root target} {
  set sinks [root_sinks $root]
  set mean [mean_arrival $sinks]
  set step 20.0
  # a root that has come out late gives up pads first
  while {$mean - $target > $step / 2 && [first_pad $root] ne ""} {
    set pad [first_pad $root]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    set before $mean
    set mean [mean_arrival $sinks]
    set step [expr {max(5.0, $before - $mean)}]
  }
  set count 0
  while {$target - $mean > $step / 2 && $count < $::clock_pad_most} {
    set output [lindex [root_pins $root] 1]
    incr ::clock_pads
    insert_buffer -buffer_cell $::clock_pad_buffer -net [get_nets [[$output getNet] getName]] \
      -buffer_name clock_pad_buffer_$::clock_pads -net_name clock_pad_$::clock_pads
    estimate_parasitics -placement
    set before $mean
    set mean [mean_arrival $sinks]
    set step [expr {max(5.0, $mean - $before)}]
    incr count
  }
  trim_pad $root $target
}

# The sizes of the last and then the first pad behind a root, to land its sinks nearest the target. The last
# pad drives the branch, so its size moves the branch most.
proc trim_pad {root target} {
  set sinks [root_sinks $root]
  set pads {}
  set pad [first_pad $root]
  while {$pad ne ""} {
    lappend pads $pad
    set next ""
    foreach iterm [[[$pad findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clock_pad_buffer_* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
    }
    set pad $next
  }
  foreach pad [lsort -unique [list [lindex $pads end] [lindex $pads 0]]] {
    if {$pad eq ""} continue
    set best {}
    foreach size $::clock_pad_sizes {
      $pad swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set mean [mean_arrival $sinks]
      if {![llength $best] || abs($mean - $target) < abs([lindex $best 1] - $target)} { set best [list $size $mean] }
    }
    $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
  }
  puts [format "clock_gates: root %s, %d pads, sinks at %.1f ps, target %.1f" [$root getName] [llength $pads] \
    [mean_arrival $sinks] $target]
}

# Once other loads have come onto the tree, every root is balanced again: the target rises to the latest root
# that has no pad left to give, each root takes whole pads while it is early by more than half a pad, and the
# first pad of each is sized again. Returns the targets as they now stand.
proc refine_branches {branches targets} {
  dict for {port roots} [clock_roots_joined $branches] {
    set target [dict get $targets $port]
    foreach root $roots {
      if {[dict exists $::root_targets [$root getName]]} continue
      if {[first_pad $root] eq ""} { set target [expr {max($target, [mean_arrival [root_sinks $root]])}] }
    }
    foreach root $roots { pad_root $root [root_target $root $target] }
    dict set targets $port $target
  }
  return $targets
}

# Roots of each clock once joined: the loads of its root buffer, through their pads.
proc clock_roots_joined {branches} {
  set block [ord::get_db_block]
  set result {}
  foreach port {core_clk rx_clk ppi_clk apb_clk} {
    set root_net [$block findNet "clock_root_$port"]
    if {$root_net eq "NULL"} continue
    set roots {}
    set nets [list $root_net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[llength [root_sinks $inst]]} { lappend roots $inst }
      }
    }
    dict set result $port $roots
  }
  return $result
}
