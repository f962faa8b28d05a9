# FUNCTIONAL MODE OF THE SPEED GRADE AVTP_VDEC_1GHZ
# Release 1.0's functional constraints with core_clk at 1.000 ns. The port budgets and the crossing and reset bounds
# come from the shared files, which derive the bounds from this clock table.

# CLOCKS
set clock_periods {
  core_clk 1000.0
  rx_clk   6400
  ppi_clk  2666.7
  apb_clk  10000
}
foreach {name period} $clock_periods {
  create_clock -name $name -period $period [get_ports $name]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds every scan multiplexer on its functional input and keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: scan_mode low selects the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] avtp_vdec.ports.sdc]

# SCAN PORTS
# scan_en holds every scan multiplexer on its data input in this mode, so nothing samples the scan inputs. The
# tester parks them low, and the case analysis says so.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The last flop of each chain drives its scan output, which nothing reads in this mode. It is bounded like a
# static pin, by the shift period.
set_max_delay -ignore_clock_latency 10000 -to [get_ports {scan_out[*]}]
# Static in functional mode: no hold relation.
set_false_path -hold -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] avtp_vdec.crossings.sdc]
