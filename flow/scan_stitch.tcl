source flow/settings.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)
load_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source $scan_chain_table
set sync_paths [wrapper_paths sync_cell]

# Port that a clock pin's net comes from, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {name x y ...} into count groups of near equal size, cutting the longer side each time.
proc split_groups {items count} {
  if {$count <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $items] * double($first_count) / $count)}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Orders a group in columns, up the first and down the next, so that it starts and ends at its south side.
proc serpentine {items} {
  set columns [expr {2 * max(1, round(sqrt([llength $items]) / 12.0))}]
  set xs [lmap item $items { lindex $item 1 }]
  set left [tcl::mathfunc::min {*}$xs]
  set span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left + 1)}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach item $items {
      if {min($columns - 1, int(($columns * double([lindex $item 1] - $left)) / $span)) == $column} { lappend members $item }
    }
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 $members]
  }
  return $order
}

proc centroid_x {items} {
  return [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items])}]
}

# SCAN FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
  set sync [under_any [plain_name [$inst getName]] $sync_paths]
  dict lappend domains $port [list [$inst getName] {*}[location $inst] $sync]
}
set planned [dict create]
foreach {clock first last} $scan_chains { dict set planned $clock [list $first $last] }
foreach clock [dict keys $domains] {
  if {![dict exists $planned $clock]} { error "scan_stitch: scan flops on $clock, which has no chains" }
}

# CHAINS
set report [open $::stage_dir/scan_stitch.rpt w]
puts $report "chain\tclock\tflops\tfirst\tlast"
foreach {clock first last} $scan_chains {
  set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
  set count [expr {$last - $first + 1}]
  if {[llength $flops] < $count} { error "scan_stitch: $clock has [llength $flops] scan flops for $count chains" }
  set ranked [lmap group [split_groups $flops $count] { list [centroid_x $group] $group }]
  set groups [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
  set chain $first
  foreach group $groups {
    # A long chain is stitched all the same, so that the layout goes on; the floorplan check fails on it.
    if {[llength $group] > $scan_max_chain} { puts "scan_stitch: WARNING chain $chain on $clock has [llength $group] flops, over $scan_max_chain" }
    set order [serpentine $group]

    # A chain never ends on a synchronizer flop, whose output would then drive a port.
    if {[lindex $order end 3]} {
      for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [lindex $order $index 3]} {incr index -1} {}
      if {$index < 0} { error "scan_stitch: chain $chain holds only synchronizer flops" }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach item $order {
      set inst [$block findInst [lindex $item 0]]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[plain_name [$inst getName]]_scan"]
        $output connect $previous
      }
    }

    # The scan output leaves its tie cell for the last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      odb::dbNet_destroy $tie_net
    }
    $scan_out connect $previous
    puts $report [join [list $chain $clock [llength $order] [plain_name [lindex $order 0 0]] [plain_name [lindex $order end 0]]] "\t"]
    incr chain
  }
}
close $report

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate: buffers in clusters of nearby sinks, level by level, up to one
# buffer at the port.
set buffer_master [$db findMaster $scan_enable_buffer]
set port_net [$block findNet scan_en]
set level {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend level [list $iterm {*}[location [$iterm getInst]]] }
}
set sinks [llength $level]

proc clusters {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  return [concat {*}[lmap group [split_groups $items 2] { clusters $group $size }]]
}

set depth 0
set buffers 0
while {1} {
  set groups [expr {[llength $level] > $scan_enable_fanout ? [clusters $level $scan_enable_fanout] : [list $level]}]
  set next {}
  set index 0
  foreach group $groups {
    set x [expr {round([centroid_x $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${depth}_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_${depth}_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set level $next
  incr depth
  if {[llength $level] == 1} break
}
[lindex $level 0 0] connect $port_net
global_connect
puts "scan_stitch: scan_en drives $sinks sinks through $buffers buffers in $depth levels"

save_stage scan_stitch
