# SPARE CLUSTER
# Every cluster holds these cells; kind goes into the instance name (spare_07_nand2_0).
set spare_mix {
  inv   INVx2_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  and2  AND2x2_ASAP7_75t_R   1
  or2   OR2x2_ASAP7_75t_R    1
  xor2  XOR2x1_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_R   1
  tiehi TIEHIx1_ASAP7_75t_R  1
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 24          ;# inputs per tie cell at most
set spare_cluster_rows 3         ;# rows a cluster spans, centred on its site

proc spare_sites {path} {
  set sites {}
  set table [open $path]
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "index*" $line]} continue
    lassign [split $line "\t"] index x y
    if {![string is integer -strict $index] || ![string is double -strict $x] || ![string is double -strict $y]} {
      close $table
      error "insert_spares: bad line in $path: $line"
    }
    lappend sites [scan $index %d] $x $y
  }
  close $table
  if {$sites eq {}} { error "insert_spares: no sites in $path" }
  return $sites
}

proc insert_spares {sites_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  # ROW GRID
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set first_row [lindex [$block getRows] 0]
  set grid_x [lindex [$first_row getOrigin] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]

  set sites [spare_sites $sites_file]
  set total_cells 0
  set total_area 0.0
  foreach {index x y} $sites {
    set cluster [format %02d $index]

    # CELLS
    set cells {}
    set inputs {}
    foreach {kind master_name count} $::spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || $master eq ""} { error "insert_spares: no master $master_name" }
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
        if {$inst eq "NULL" || $inst eq ""} { error "insert_spares: spare_${cluster}_${kind}_$n exists already" }
        lappend cells $inst
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$inst findITerm [$mterm getName]]
          }
        }
      }
    }

    # TIE-LOW CELLS
    # Inputs are shared out evenly, so two ties of a cluster carry about the same load.
    set tie_count [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    set share [expr {([llength $inputs] + $tie_count - 1) / $tie_count}]
    set tie_master [$db findMaster $::spare_tie_master]
    for {set n 0} {$n < $tie_count} {incr n} {
      set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$n]
      set net_name [expr {$n == 0 ? "spare_${cluster}_low" : "spare_${cluster}_low_$n"}]
      set net [odb::dbNet_create $block $net_name]
      [$tie findITerm L] connect $net
      foreach iterm [lrange $inputs [expr {$n * $share}] [expr {($n + 1) * $share - 1}]] {
        $iterm connect $net
      }
      lappend cells $tie
      set_dont_touch [get_nets $net_name]
    }

    # PLACEMENT
    # Widest cells first, each into the shortest of the cluster rows; detailed placement legalizes them later.
    set by_width [lsort -integer -decreasing -index 1 [lmap inst $cells { list $inst [[$inst getMaster] getWidth] }]]
    set row_cells [lrepeat $::spare_cluster_rows {}]
    set row_widths [lrepeat $::spare_cluster_rows 0]
    foreach entry $by_width {
      set shortest 0
      for {set row 1} {$row < $::spare_cluster_rows} {incr row} {
        if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} { set shortest $row }
      }
      lset row_cells $shortest [concat [lindex $row_cells $shortest] [list [lindex $entry 0]]]
      lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $entry 1]}]
    }
    set centre_x [expr {round($x * $dbu)}]
    set centre_row [expr {round($y * $dbu) - $row_height / 2}]
    for {set row 0} {$row < $::spare_cluster_rows} {incr row} {
      set row_y [expr {$centre_row + ($row - $::spare_cluster_rows / 2) * $row_height}]
      if {![dict exists $row_orient $row_y]} { error "insert_spares: cluster $cluster has no row at [expr {$row_y / double($dbu)}] um" }
      set left [expr {$centre_x - [lindex $row_widths $row] / 2}]
      set left [expr {$grid_x + (($left - $grid_x) / $site_width) * $site_width}]
      foreach inst [lindex $row_cells $row] {
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
      }
    }

    # DONT TOUCH
    # The spare flop is left out, because a dont touch flop stops the clock tree builder.
    foreach inst $cells {
      set master [$inst getMaster]
      incr total_cells
      set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      if {[string match *_flop_* [$inst getName]]} continue
      set_dont_touch [get_cells [$inst getName]]
      if {![$inst isDoNotTouch]} { error "insert_spares: [$inst getName] is not marked dont touch" }
    }
  }
  global_connect
  puts [format "spares: %d clusters, %d cells, %.1f um2" [expr {[llength $sites] / 3}] $total_cells $total_area]
}
