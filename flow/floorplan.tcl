source flow/settings.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CORE SIZE
# Cells and macros at the target utilization, near square, never lower than the bank stack.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {max(sqrt($core_area / $core_aspect), $core_min_height)}]
set core_width [expr {max($core_area / $core_height, $core_min_width)}]
set row_pair 0.54
set core_height [expr {ceil($core_height / $row_pair) * $row_pair}]
set core_width [expr {ceil($core_width / 2.16) * 2.16}]
if {[llength $core_outline] == 2} {
  lassign $core_outline core_width core_height
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (aspect %.2f)" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# MACROS
# The four reassembly banks are the 256x128 macros under reasm, in name order RA0 to RA3, and the fifth is the
# stitch memory. The 256x64 macros in name order are engine 0's pair and then engine 1's.
set banks [macros_of fakeram_256x128 *reasm*]
set stitch [macros_of fakeram_256x128 * *reasm*]
set line_buffers [macros_of fakeram_256x64 *]
if {[llength $banks] != 4 || [llength $stitch] != 1 || [llength $line_buffers] != 4} {
  error "floorplan: expected 4 banks, 1 stitch memory and 4 line buffers, found [llength $banks], [llength $stitch], [llength $line_buffers]"
}
set bank_width [master_size [lindex $banks 0] width]
set bank_height [master_size [lindex $banks 0] height]
set line_width [master_size [lindex $line_buffers 0] width]
set line_height [master_size [lindex $line_buffers 0] height]

# In R0 the pins are on the left edge and the clock pin at the top. North-row macros are flipped about the
# x axis (MX, or R180 with the pins on the right), so that every clock pin faces the middle of the die.
set bank_west [expr {$core_left + $bank_west_offset}]
set bank_east [expr {$bank_west + $bank_width + $bank_channel}]
set north_row [expr {$core_top - $bank_height}]
lassign $banks ra0 ra1 ra2 ra3
place_in_core $ra0 $bank_west $north_row R180
place_in_core $ra1 $bank_east $north_row MX
place_in_core $ra2 $bank_west $core_bottom MY
place_in_core $ra3 $bank_east $core_bottom R0

set stitch_width [master_size $stitch width]
set stitch_height [master_size $stitch height]
set pair_middle [expr {($bank_east + $bank_width + $core_right - $stitch_width) / 2}]
set pair_west [expr {$pair_middle - $line_buffer_channel / 2 - $line_width}]
set pair_east [expr {$pair_middle + $line_buffer_channel / 2}]
lassign $line_buffers lb0a lb0b lb1a lb1b
place_in_core $lb0a $pair_west [expr {$core_top - $line_height}] R180
place_in_core $lb0b $pair_east [expr {$core_top - $line_height}] MX
place_in_core $lb1a $pair_west $core_bottom MY
place_in_core $lb1b $pair_east $core_bottom R0

place_in_core $stitch [expr {$core_right - $stitch_width}] [expr {$core_top - $stitch_height}] MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL MOUTHS
# The gap between the north and south bank rows, the mouths of the bank channel into it and the inner end of
# each line-buffer channel get soft blockages: global placement keeps logic out of them so that the routes
# into the macro pins get through, while legalization and repair may still use them.
set mouth $channel_blockage_depth
set bank_gap_bottom [expr {$core_bottom + $bank_height}]
set bank_gap_top $north_row
soft_blockage [expr {$bank_west - $macro_halo}] $bank_gap_bottom [expr {$bank_west + $bank_width + $macro_halo}] $bank_gap_top
soft_blockage [expr {$bank_east - $macro_halo}] $bank_gap_bottom [expr {$bank_east + $bank_width + $macro_halo}] $bank_gap_top
soft_blockage [expr {$bank_west + $bank_width}] [expr {$bank_gap_bottom - $mouth}] $bank_east $bank_gap_bottom
soft_blockage [expr {$bank_west + $bank_width}] $bank_gap_top $bank_east [expr {$bank_gap_top + $mouth}]
set line_north_bottom [expr {$core_top - $line_height}]
set line_south_top [expr {$core_bottom + $line_height}]
soft_blockage [expr {$pair_west + $line_width}] $line_north_bottom $pair_east [expr {$line_north_bottom + $mouth}]
soft_blockage [expr {$pair_west + $line_width}] [expr {$line_south_top - $mouth}] $pair_east $line_south_top

# PINS
# Every signal pin goes where release 1.0's abstract has it, so that each level fits the same slot at the top
# whatever its netlist. The table must name exactly the block's signal ports.
set ports {}
foreach port [get_ports *] { dict set ports [get_name $port] 1 }
set table [open $pin_table]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name layer x y width height
  if {![dict exists $ports $name]} { error "floorplan: $pin_table places $name, which is no port of $design" }
  dict unset ports $name
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
}
close $table
if {[dict size $ports]} { error "floorplan: $pin_table misses the ports [dict keys $ports]" }

save_stage floorplan
