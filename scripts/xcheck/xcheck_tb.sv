// Releases every reset from an all-X start and flags any unknown output of the block.
module xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time RESET_TIME = 200ns;
  localparam time IDLE_TIME = 2us;

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ppi_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #588ps core_clk = ~core_clk;
  always #3200ps rx_clk = ~rx_clk;
  always #1333ps ppi_clk = ~ppi_clk;
  always #5000ps apb_clk = ~apb_clk;

  // RESETS
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ppi_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // OUTPUTS
  wire [63:0] ppi_tx_data_hs;
  wire [7:0]  ppi_tx_valid_hs;
  wire [3:0]  ppi_tx_request_hs;
  wire        ppi_tx_request_hs_clk;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  wire [31:0] scan_out;

  avtp_vdec dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .rx_clk                (rx_clk),
    .rx_rst_n              (rx_rst_n),
    .ppi_clk               (ppi_clk),
    .ppi_rst_n             (ppi_rst_n),
    .apb_clk               (apb_clk),
    .apb_rst_n             (apb_rst_n),
    .rx_axis_tdata         (64'h0),
    .rx_axis_tkeep         (8'h0),
    .rx_axis_tvalid        (1'b0),
    .rx_axis_tlast         (1'b0),
    .rx_axis_tuser         (1'b0),
    .ppi_tx_data_hs        (ppi_tx_data_hs),
    .ppi_tx_valid_hs       (ppi_tx_valid_hs),
    .ppi_tx_request_hs     (ppi_tx_request_hs),
    .ppi_tx_request_hs_clk (ppi_tx_request_hs_clk),
    .ppi_tx_ready_hs       (4'h0),
    .apb_paddr             (12'h0),
    .apb_psel              (1'b0),
    .apb_penable           (1'b0),
    .apb_pwrite            (1'b0),
    .apb_pwdata            (32'h0),
    .apb_pstrb             (4'h0),
    .apb_pprot             (3'h0),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .ptp_time_ns           (32'h0),
    .irq                   (irq),
    .scan_en               (1'b0),
    .scan_mode             (1'b0),
    .scan_in               (32'h0),
    .scan_out              (scan_out)
  );

  // CHECKS
  // Outputs are sampled on the falling edge of their own clock, half a cycle after the register updates.
  bit released;
  int unknown_samples;
  int samples;

  task automatic sample(string name, logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 8) begin
        $error("xcheck: %s is unknown at %0t ps: %h", name, $time, value);
      end
    end
  endtask

  always @(negedge ppi_clk) begin
    if (released) begin
      sample("ppi_tx_request_hs", 64'(ppi_tx_request_hs));
      sample("ppi_tx_request_hs_clk", 64'(ppi_tx_request_hs_clk));
      sample("ppi_tx_valid_hs", 64'(ppi_tx_valid_hs));
      sample("ppi_tx_data_hs", ppi_tx_data_hs);
    end
  end

  always @(negedge apb_clk) begin
    if (released) begin
      sample("apb_pready", 64'(apb_pready));
      sample("apb_pslverr", 64'(apb_pslverr));
      sample("apb_prdata", 64'(apb_prdata));
      sample("irq", 64'(irq));
      sample("scan_out", 64'(scan_out));
    end
  end

  // SEQUENCE
  // The APB ready register must read X before the first clock edge, which shows that the run
  // started from X and not from a two-state or zero start.
  initial begin
    #1ps;
    if (!$isunknown(apb_pready)) begin
      $error("xcheck: FAIL apb_pready is %b before the first clock edge, not X", apb_pready);
    end
    #(RESET_TIME - 1ps);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ppi_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    released = 1'b1;
    #IDLE_TIME;
    if (unknown_samples != 0) begin
      $error("xcheck: FAIL (%0d of %0d samples unknown)", unknown_samples, samples);
    end else begin
      $display("xcheck: PASS (%0d samples, none unknown)", samples);
    end
    $finish;
  end

endmodule
