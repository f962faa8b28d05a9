# CORNERS
# Setup is repaired at SS, hold at SS and FF. SLVT comes in only with the repairs after the tree.
set corners {ss ff}
set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
proc slvt_libs {corner} {
  set files {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_SLVT_${corner}_nldm_2*.lib*]
  }
  return $files
}
set corner_libs [dict create \
  ss [concat [corner_libs SS] [slvt_libs SS] $macro_libs] \
  ff [concat [corner_libs FF] [slvt_libs FF] $macro_libs]]

# CLOCK TREE
set skew_schedule flow/skew_schedule.tcl
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 50            ;# ps, inside the base group; the check allows 80
set clock_max_slew 70            ;# ps at SS at the register pins, about 50 at TT
set clock_cluster_size 32
set clock_cluster_diameter 50    ;# um
set clock_trunk_layers M6-M7
# Inferred gates and the engines on branches of their own: the root buffer of a branch, the engine gates' size,
# the buffer that pads a root, the most pads of one root and the sizes that trim the first, and core_clk's least mean latency at the tree stage (ps), which the placement estimate reads some
# 30 ps later than sign-off at the port registers.
set clock_gate_root_buffer BUFx24_ASAP7_75t_L
set engine_gate_cell ICGx5_ASAP7_75t_L
set clock_pad_buffer BUFx12_ASAP7_75t_L
set clock_pad_most 8
set clock_pad_sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_base_target 285.0
set port_register_target 295.0   ;# ps late at the tree stage: some 268 ps at sign-off, as the mean of early and late
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_drive_buffer BUFx12_ASAP7_75t_L
set macro_clock_bias 12          ;# ps; the routed layout reads the macro pins this much later against the registers
set macro_pad_buffer BUFx4_ASAP7_75t_L
set macro_pad_threshold 8.0      ;# ps early at the tree stage before a macro takes a pad
set macro_clock_buffers {BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# REPAIR
set scan_input_buffer BUFx6f_ASAP7_75t_R  ;# drives the long wire from the south edge to the first flop of a chain
set setup_margin 10              ;# ps
set hold_margin 8                ;# ps, over the 8 ps of uncertainty
set scan_input_hold_uncertainty 20  ;# ps at the chains' first flops in the shift-mode ECO, the clocks' 8 and 12
set eco_max_slew 250             ;# ps, data pins in the routed ECO
set hold_max_buffer_percent 8

# ROUTING
set routing_adjustment 0.25
# Cut resistance in ohms, the platform's values; the extraction rules hold none.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2}

# FILL
# Plain fillers only: they are placed after routing, and decap cells carry metal that can break spacing there.
# Each threshold's implant needs fillers of its own.
set fillers {}
foreach vt {R L SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# GDS
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# TARGETS OF THE PROJECT CHECKS
set slvt_max_share 0.28          ;# SLVT cells over all cells
set hold_max_area_share 0.02     ;# hold buffers over the standard-cell area, release 1.3
set final_max_utilization 0.65   ;# cells, taps and macros over the core, after the last repair
set core_max_aspect 1.3

# SPEED GRADE
if {[info exists ::env(GRADE_LATE_SETTINGS)] && $::env(GRADE_LATE_SETTINGS) ne ""} { source $::env(GRADE_LATE_SETTINGS) }
