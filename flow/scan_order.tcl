# SCAN ORDER BY CLOCK BRANCH
# The chains keep the flops that the stitch gave them. Once the gates are cloned, each chain takes its flops branch
# by branch and, within a branch, cluster by cluster in location order, so that most hops join two flops on one
# leaf net. Gated branches come first and the ungated tree last, so that every branch switch but the one from the
# port registers launches from a gated cluster, and a lockup latch on the launching flop's own clock net holds the
# bit for the clock's high phase there.

proc scan_flop {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# The chain's flops, walked from its scan input along the scan inputs that each flop's output drives, through
# the buffers and inverter pairs that timing-driven placement may have left on a hop (those go into
# ::chain_buffers).
proc next_scan_flop {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop $inst]} { return $inst }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend ::chain_buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set next [next_scan_flop $net]
    if {$next eq ""} break
    if {[llength $flops] > 4000} { error "scan_order: chain $chain does not end" }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {![llength $flops]} { error "scan_order: chain $chain has no flops" }
  return $flops
}

# Buffers of the old hops that drive nothing any more.
proc remove_idle_buffers {} {
  set removed 0
  set pending [lsort -unique $::chain_buffers]
  while {[llength $pending]} {
    set kept {}
    foreach inst $pending {
      set net [[$inst findITerm Y] getNet]
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads} { lappend kept $inst; continue }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    if {[llength $kept] == [llength $pending]} break
    set pending $kept
  }
  return $removed
}

# Branch and cluster of a flop, from the cell that drives its clock net: an inferred gate (the gates of one
# clock net form a branch, each gate's net a cluster), an engine gate, or the clock port (the port registers
# have a branch of their own). The leaf nets of the engines and of the tree are built later, so there the
# cluster is the branch and the location order stands in for it.
proc flop_branch {inst engine_paths port_registers} {
  set net [[$inst findITerm CLK] getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[dict exists $port_registers [plain_name [$inst getName]]]} { return [list ports ports 1] }
    return [list "tree/[$bterm getName]" "tree/[$bterm getName]" 0]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match ICGx* [[$driver getMaster] getName]]} {
    error "scan_order: clock of [$inst getName] comes from neither a port nor a clock gate"
  }
  if {[under_any [plain_name [$driver getName]] $engine_paths]} {
    return [list "engine/[$net getName]" "engine/[$net getName]" 2]
  }
  set source [[$driver findITerm CLK] getNet]
  return [list "gates/[$source getName]" "gate/[$net getName]" 2]
}

# Gated branches of the ports first, then each engine's gates and its own tree, then the port registers, the
# ungated tree last.
proc branch_rank {branch} {
  if {[string match gates/* $branch]} {
    set source [string range $branch 6 end]
    set block [ord::get_db_block]
    if {[llength [[$block findNet $source] getBTerms]]} { return [list 0 $source] }
    return [list 1 $source 0]
  }
  if {[string match engine/* $branch]} { return [list 1 [string range $branch 7 end] 1] }
  if {$branch eq "ports"} { return [list 2] }
  return [list 3 $branch]
}

proc item_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Items {name x y} in columns, up the first and down the next.
proc serpentine_order {items} {
  if {[llength $items] < 3} { return $items }
  set columns [expr {max(1, round(sqrt([llength $items]) / 8.0))}]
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

# Clusters of one branch, nearest first from a point, each cluster's flops nearest first from where the last
# one ended.
proc cluster_order {clusters x y} {
  set order {}
  while {[dict size $clusters]} {
    set best {}
    dict for {name items} $clusters {
      foreach item $items {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $name] }
      }
    }
    set items [dict get $clusters [lindex $best 1]]
    dict unset clusters [lindex $best 1]
    while {[llength $items]} {
      set best {}
      set index 0
      foreach item $items {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $index] }
        incr index
      }
      set item [lindex $items [lindex $best 1]]
      set items [lreplace $items [lindex $best 1] [lindex $best 1]]
      lappend order $item
      lassign $item name x y
    }
  }
  return $order
}

proc order_scan_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  source $::scan_chain_table
  set engine_paths [wrapper_paths clock_gate]
  set sync_paths [wrapper_paths sync_cell]
  set port_registers {}
  foreach cell [get_fanout -from [get_ports {ptp_time_ns[*]}] -endpoints_only -only_cells] {
    dict set port_registers [plain_name [get_full_name $cell]] 1
  }
  set latch_master [$db findMaster $::scan_lockup_cell]
  set order_table [open $::stage_dir/scan_order.tsv w]
  puts $order_table "chain\tposition\tinstance\tkind\tbranch\tcluster"
  set chain_table [open $::stage_dir/scan_chains.rpt w]
  puts $chain_table "chain\tclock\tflops\tfirst\tlast"
  set latches 0
  set switches 0
  set ::chain_buffers {}
  foreach {clock first last} $scan_chains {
    for {set chain $first} {$chain <= $last} {incr chain} {
      set flops [chain_flops $chain]

      # branches and clusters
      set kinds {}
      set grouped {}
      foreach inst $flops {
        lassign [flop_branch $inst $engine_paths $port_registers] branch cluster gated
        dict set kinds $branch $gated
        dict lappend grouped $branch [list [$inst getName] {*}[item_location $inst] $cluster \
          [under_any [plain_name [$inst getName]] $sync_paths]]
      }
      set ranked [lsort -command {apply {{a b} {
        set ra [branch_rank $a]
        set rb [branch_rank $b]
        foreach u $ra v $rb {
          if {$u eq $v} continue
          if {$u eq ""} { return -1 }
          if {$v eq ""} { return 1 }
          if {[string is integer $u] && [string is integer $v]} { return [expr {$u < $v ? -1 : 1}] }
          return [string compare $u $v]
        }
        return 0
      }}} [dict keys $grouped]]

      # order
      set order {}
      lassign [item_location [lindex $flops 0]] x y
      foreach branch $ranked {
        set items [dict get $grouped $branch]
        if {[string match gates/* $branch]} {
          set clusters {}
          foreach item $items { dict lappend clusters [lindex $item 3] $item }
          set part [cluster_order $clusters $x $y]
        } else {
          set part [serpentine_order $items]
        }
        lappend order {*}[lmap item $part { concat $item [list $branch] }]
        lassign [lrange [lindex $part end] 1 2] x y
      }

      # A chain never ends on a synchronizer flop, whose output would then drive a port.
      if {[lindex $order end 4]} {
        for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [lindex $order $index 4]} {incr index -1} {}
        if {$index < 0} { error "scan_order: chain $chain holds only synchronizer flops" }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
      }

      # the scan output, or its port buffer, leaves the old last flop
      set out_bterm [$block findBTerm "scan_out\[$chain\]"]
      set port_net [$out_bterm getNet]
      set port_driver [$port_net getFirstOutput]
      if {$port_driver eq "NULL"} {
        $out_bterm disconnect
        set out_load $out_bterm
      } elseif {[$port_driver getInst] eq [lindex $flops end]} {
        $out_bterm disconnect
        set out_load $out_bterm
      } else {
        set out_load [[$port_driver getInst] findITerm A]
        if {$out_load eq "NULL"} { error "scan_order: scan_out\[$chain\] is driven by neither a flop nor a buffer" }
        set hop [[$out_load getNet] getFirstOutput]
        while {$hop ne "NULL" && [$hop getInst] ne [lindex $flops end]} {
          if {![regexp {^(BUF|HB|INV)} [[[$hop getInst] getMaster] getName]]} {
            error "scan_order: scan_out\[$chain\] is not reached from [plain_name [[lindex $flops end] getName]]"
          }
          lappend ::chain_buffers [$hop getInst]
          set hop [[[[$hop getInst] findITerm A] getNet] getFirstOutput]
        }
        $out_load disconnect
      }

      # stitch
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set previous_branch ""
      set previous_inst ""
      set position 0
      foreach item $order {
        lassign $item name x y cluster sync branch
        set inst [$block findInst $name]
        if {$previous_branch ne "" && $branch ne $previous_branch} {
          incr switches
          if {[dict get $kinds $previous_branch] == 2} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            set previous $latch_net
            puts $order_table [join [list $chain [incr position] [$latch getName] latch $previous_branch \
              [lindex [flop_branch $previous_inst $engine_paths $port_registers] 1]] "\t"]
            incr latches
          }
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[plain_name $name]_scan"]
          $output connect $previous
        }
        puts $order_table [join [list $chain [incr position] [plain_name $name] flop $branch $cluster] "\t"]
        set previous_branch $branch
        set previous_inst $inst
      }
      $out_load connect $previous
      puts $chain_table [join [list $chain $clock [llength $order] [plain_name [lindex $order 0 0]] \
        [plain_name [lindex $order end 0]]] "\t"]
    }
  }
  close $order_table
  close $chain_table
  set removed [remove_idle_buffers]
  if {$removed} { puts "scan_order: $removed buffers of the old hops removed" }
  puts "scan_order: [expr {[llength $scan_chains] / 3}] clocks, $switches branch switches, $latches lockup latches"
}
