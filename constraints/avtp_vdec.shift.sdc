# CLOCKS
# The tester drives every clock port with the shift clock, under the functional clock's name.
set clock_periods {
  core_clk 10000
  rx_clk   10000
  ppi_clk  10000
  apb_clk  10000
}
foreach {name period} $clock_periods {
  create_clock -name $name -period $period [get_ports $name]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: scan_en selects the scan input of every scan flop and the test enable of every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: scan_mode bypasses the reset synchronizers so that the tester controls each reset.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] avtp_vdec.ports.sdc]

# SCAN PORTS
# Scan data gets 30% of the shift period on each side of the block (3 ns of 10 ns), which leaves the tester and
# the pads outside the block that much skew and delay. Each chain stays in one domain, so its ports take that
# domain's clock.
source [file join [file dirname [info script]] scan_chains.tcl]
foreach {clock first last} $scan_chains {
  set reference [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$reference -max 3000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max 3000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

source [file join [file dirname [info script]] avtp_vdec.crossings.sdc]
