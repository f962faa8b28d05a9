source flow/settings.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set reset_paths [wrapper_paths reset_sync]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no scan_en net" }

# SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the same name, with the same D, CLK and
# QN nets. Both store the complement of D and show it on QN, so the function is unchanged. Registers of a
# reset_sync stay as they are (off the chains), as do flops with an asynchronous reset, which have no scan twin.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_(ASAP7_75t_[RL])$} $master_name -> base suffix]} continue
  set name [$inst getName]
  if {[under_any [plain_name $name] $reset_paths]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $base]_$suffix]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of each gate that it infers low; in shift every gate must pass the clock, so
# scan_en takes that pin over. A tie cell left without loads goes.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} continue
  $pin disconnect
  $pin connect $scan_enable
  incr gates
  if {$net ne "NULL" && [lsearch -exact $ties $net] < 0} { lappend ties $net }
}
set removed 0
foreach net $ties {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  foreach driver $drivers {
    if {[string match TIELO* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver; incr removed }
  }
  odb::dbNet_destroy $net
}
global_connect
puts "scan_swap: $swapped flops swapped to scan flops, [llength $kept] kept in reset synchronizers"
puts "scan_swap: $gates clock gate test enables moved to scan_en, $removed tie cells removed"

save_stage scan_swap
