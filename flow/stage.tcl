# STAGE FILES
set stage_dir $::env(STAGE_DIR)

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}

proc load_stage {name} {
  foreach lib $::slow_libs { read_liberty $lib }
  read_db $::stage_dir/$name.odb
  read_sdc $::sdc_func
  source $::platform_dir/setRC.tcl
  # The platform prices clock wires at 51 ohm/um; the tree runs on M5 and up, which has 19.
  set_wire_rc -clock -layer M5
}

# QUERIES
# Macro instances of one master whose names match include and not exclude, in natural name order.
proc macros_of {master include {exclude ""}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {![string match $include $name]} continue
    if {$exclude ne "" && [string match $exclude $name]} continue
    lappend names $name
  }
  return [lsort -dictionary $names]
}

proc master_size {name side} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  if {$side eq "width"} { return [expr {[$master getWidth] / double($dbu)}] }
  return [expr {[$master getHeight] / double($dbu)}]
}

# Places a macro; where snapping its pins to the tracks pushes it past the core's top or right edge, it steps
# back by one M4 pitch at a time.
proc place_in_core {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  for {set step 0} {$step < 8} {incr step} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [[$block findInst $name] getBBox]
    set over_x [expr {[$box xMax] > [$core xMax]}]
    set over_y [expr {[$box yMax] > [$core yMax]}]
    if {!$over_x && !$over_y} { return }
    [$block findInst $name] setPlacementStatus PLACED
    if {$over_x} { set x [expr {$x - 0.048}] }
    if {$over_y} { set y [expr {$y - 0.048}] }
  }
  error "place_in_core: $name stays outside the core"
}

proc soft_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  $blockage setSoft
  return $blockage
}

# WRAPPERS
# Instance paths of one wrapper module, from the table written at synthesis.
proc wrapper_paths {module} {
  set paths {}
  set table [open $::env(WRAPPERS)]
  foreach line [split [read $table] "\n"] {
    lassign [split $line "\t"] path kind
    if {$kind eq $module} { lappend paths $path }
  }
  close $table
  return $paths
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc under_any {name paths} {
  foreach path $paths {
    if {[string equal -length [expr {[string length $path] + 1}] "$path." $name]} { return 1 }
  }
  return 0
}
