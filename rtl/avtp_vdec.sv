// Top level of the AVTP listener, slice decoder and CSI-2 PPI bridge.
module avtp_vdec #(
  parameter int ENGINES = 2,
  parameter int SCAN_CHAINS = 24
) (
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic                   ppi_clk,
  input  logic                   ppi_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  // AXI4-STREAM FROM THE MAC
  input  logic [63:0]            rx_axis_tdata,
  input  logic [7:0]             rx_axis_tkeep,
  input  logic                   rx_axis_tvalid,
  input  logic                   rx_axis_tlast,
  input  logic                   rx_axis_tuser,

  // CSI-2 PPI
  output logic [63:0]            ppi_tx_data_hs,
  output logic [7:0]             ppi_tx_valid_hs,
  output logic [3:0]             ppi_tx_request_hs,
  output logic                   ppi_tx_request_hs_clk,
  input  logic [3:0]             ppi_tx_ready_hs,

  // APB4
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // GPTP TIME AND INTERRUPT
  input  logic [31:0]            ptp_time_ns,
  output logic                   irq,

  // SCAN
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
