# SCAN CHAINS BY CLOCK DOMAIN
# clock, first chain, last chain
set scan_chains {
  core_clk 0  23
  rx_clk   24 27
  ppi_clk  28 29
  apb_clk  30 31
}
