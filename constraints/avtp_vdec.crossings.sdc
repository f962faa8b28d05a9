# CLOCK DOMAIN CROSSINGS
# The four clocks are asynchronous. Every crossing goes through a sync_cell (Gray pointers, handshakes) or is
# held data that such a synchronizer qualifies. Data from the launching register must settle within one period
# of the faster clock of the pair, so that a Gray pointer changes at most one bit per destination cycle and held
# words are stable before the qualifier is seen. The bound is therefore the smaller period, counted without clock
# latency, and hold does not apply across the crossing. rx and ppi share no signal, since the core lies between
# them, so that pair has no bound.
set clock_crossings {
  rx_clk   core_clk
  core_clk rx_clk
  core_clk ppi_clk
  ppi_clk  core_clk
  apb_clk  core_clk
  core_clk apb_clk
  apb_clk  rx_clk
  rx_clk   apb_clk
  apb_clk  ppi_clk
  ppi_clk  apb_clk
}
foreach {from to} $clock_crossings {
  set bound [expr {min([dict get $clock_periods $from], [dict get $clock_periods $to])}]
  # Asynchronous crossing: skew bound of the faster period between the two domains.
  set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
  # Asynchronous crossing: no hold relation between unrelated clocks.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
