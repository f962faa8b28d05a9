# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# AXI4-STREAM (rx_clk, west edge)
set axis_inputs [get_ports {rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tvalid rx_axis_tlast rx_axis_tuser}]
set rx_reference [at_mean_arrival rx_clk]
set_input_delay {*}$rx_reference -max 2900 $axis_inputs
set_input_delay {*}$rx_reference -min 0 $axis_inputs

# CSI-2 PPI (ppi_clk, east edge)
set ppi_inputs [get_ports {ppi_tx_ready_hs[*]}]
set ppi_outputs [get_ports {ppi_tx_data_hs[*] ppi_tx_valid_hs[*] ppi_tx_request_hs[*] ppi_tx_request_hs_clk}]
set ppi_reference [at_mean_arrival ppi_clk]
set_input_delay {*}$ppi_reference -max 1100 $ppi_inputs
set_input_delay {*}$ppi_reference -min 0 $ppi_inputs
set_output_delay {*}$ppi_reference -max 1300 $ppi_outputs
set_output_delay {*}$ppi_reference -min 0 $ppi_outputs

# APB4 AND INTERRUPT (apb_clk, south edge)
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set apb_reference [at_mean_arrival apb_clk]
set_input_delay {*}$apb_reference -max 3500 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 3500 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# GPTP TIME (core_clk, south edge)
set ptp_inputs [get_ports {ptp_time_ns[*]}]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 470 $ptp_inputs
set_input_delay {*}$core_reference -min 0 $ptp_inputs

# RESETS
# Each reset port is asserted asynchronously and released through its reset_sync. Its assertion must reach every
# register of its domain within one period of that domain's clock, and the synchronizer covers release, so no hold.
foreach {port clock} {core_rst_n core_clk rx_rst_n rx_clk ppi_rst_n ppi_clk apb_rst_n apb_clk} {
  # Bound of one domain period on the asynchronous reset input.
  set_max_delay -ignore_clock_latency [dict get $clock_periods $clock] -from [get_ports $port]
  # Asynchronous reset input: release is synchronized, so its hold check does not apply.
  set_false_path -hold -from [get_ports $port]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their arcs get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
# Typical-only SRAM view, late side.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
