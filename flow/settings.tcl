# PLATFORM
set design avtp_vdec
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]
set site asap7sc7p5t

# LIBRARIES
# RVT and LVT at both corners; SS (the platform's WC files) sets up and FF holds.
proc corner_libs {corner} {
  set files {}
  foreach vt {RVT LVT} {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}
# The SRAM views are typical only and serve every corner; they come last because they are in ns.
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
set slow_libs [concat [corner_libs SS] $macro_libs]
set fast_libs [concat [corner_libs FF] $macro_libs]

# DONT USE
# The xp33 cells crowd the pins, DFFHQx4 has no scan twin and the scan cells come in by the swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICGx*DC*}

# CLOCK GATING
# Synthesis puts a kit gate in front of each register bank with an enable of at least this many bits; the
# width was chosen from the gate count against the measured power (run records of release 1.2).
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_bits 4
# Cloning by location after global placement: at most this many registers and this span (um) behind one gate,
# and the gate's size by its count of registers.
set clock_gate_cluster_size 20
set clock_gate_cluster_span 25.0
set clock_gate_sizes {6 ICGx1_ASAP7_75t_L 12 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 20 ICGx4_ASAP7_75t_L 64 ICGx5_ASAP7_75t_L}

# SDC
set sdc_func constraints/avtp_vdec.func.sdc
set sdc_shift constraints/avtp_vdec.shift.sdc
set scan_chain_table constraints/scan_chains.tcl

# FLOORPLAN
set core_utilization 0.54        ;# cells and macros over the core, at synthesis
set core_aspect 1.15             ;# width over height, at most 1.3
set core_min_height 178.2        ;# two bank rows of 84 um and the clock-pin gap between them
set core_min_width 190.08        ;# west logic, bank block, line-buffer pair and stitch memory with 14 um rows between
set core_outline {216.00 187.92}  ;# frozen at RTL freeze, from the 54% starting utilization of the frozen netlist
set core_margin 2.16             ;# die edge to core, eight rows
set macro_halo 1.08              ;# standard-cell keep-out around every macro
set bank_west_offset 30.0        ;# room west of the banks for the listener and the rx FIFO
set bank_channel 24.0            ;# bank column to bank column, pins facing
set line_buffer_channel 20.0     ;# the two line buffers of one engine, pins facing
set tap_distance 25.0
set channel_blockage_depth 6.0   ;# soft blockage at the mouth of each macro channel

# PINS
# Every level places its signal pins where release 1.0's abstract has them (make pin-table).
set pin_table flow/pins.tsv
set pin_layer_horizontal M4      ;# west and east edges
set pin_layer_vertical M5        ;# north and south edges

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.2}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 2.4}
set m7_strap {width 0.544 spacing 0.128 pitch 10.8 offset 4.8}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 1.0}
# The cut pitch keeps V6 cuts between M6 and M7 straps 45 nm apart.
set m6_m7_cut_pitch {0.08 0.08}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# PLACEMENT
set place_density 0.62
set first_place_density 0.62     ;# placement that only gives the scan stitch its locations

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_max_chain 800
set scan_enable_fanout 24        ;# sinks per buffer of the scan_en tree
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_lockup_cell DLLx1_ASAP7_75t_R  ;# transparent while its clock is low

# SPEED GRADE
# A speed grade's own settings, which make names when it selects the grade, come last and replace those above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }
