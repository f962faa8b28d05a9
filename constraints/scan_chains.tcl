# SCAN CHAINS BY CLOCK DOMAIN
# clock, first chain, last chain
set scan_chains {
  core_clk 0  24
  rx_clk   25 28
  ppi_clk  29 29
  apb_clk  30 31
}
