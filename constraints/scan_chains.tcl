# SCAN CHAINS BY CLOCK DOMAIN
# clock, first chain, last chain
set scan_chains {
  core_clk 0  18
  rx_clk   19 21
  ppi_clk  22 22
  apb_clk  23 23
}
