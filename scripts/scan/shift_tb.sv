// Shifts a pattern through every scan chain of the netlist and logs scan_out.
module shift_tb;

  localparam int MAX_CYCLES = 16384;

  logic        shift_clock = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;
  logic [31:0] stimulus [MAX_CYCLES];
  int          cycles;
  int          response_file;
  string       stimulus_path;
  string       response_path;
  int          enables_held = 0;

  // DESIGN
  // Resets stay released: in scan_mode they reach only the functional data inputs, which scan_en bypasses.
  avtp_vdec dut (
    .core_clk              (shift_clock),
    .core_rst_n            (1'b1),
    .rx_clk                (shift_clock),
    .rx_rst_n              (1'b1),
    .ppi_clk               (shift_clock),
    .ppi_rst_n             (1'b1),
    .apb_clk               (shift_clock),
    .apb_rst_n             (1'b1),
    .rx_axis_tdata         (64'h0),
    .rx_axis_tkeep         (8'h0),
    .rx_axis_tvalid        (1'b0),
    .rx_axis_tlast         (1'b0),
    .rx_axis_tuser         (1'b0),
    .ppi_tx_data_hs        (),
    .ppi_tx_valid_hs       (),
    .ppi_tx_request_hs     (),
    .ppi_tx_request_hs_clk (),
    .ppi_tx_ready_hs       (4'h0),
    .apb_paddr             (12'h0),
    .apb_psel              (1'b0),
    .apb_penable           (1'b0),
    .apb_pwrite            (1'b0),
    .apb_pwdata            (32'h0),
    .apb_pstrb             (4'h0),
    .apb_pprot             (3'h0),
    .apb_prdata            (),
    .apb_pready            (),
    .apb_pslverr           (),
    .ptp_time_ns           (32'h0),
    .irq                   (),
    .scan_en               (1'b1),
    .scan_mode             (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // FUNCTIONAL ENABLES
  // Every clock gate's ENA is forced low for the whole run, so a register only gets a clock through its gate's
  // SE. The force list is written with the netlist's gate names by the check script.
  initial begin
    `include "hold_enables.svh"
  end

  // SHIFT CLOCK
  always #5ns shift_clock = ~shift_clock;

  // STIMULUS AND RESPONSE
  // scan_in changes on the falling edge and scan_out is sampled 1 ns before the rising edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("shift_tb: ERROR missing or bad plusargs");
      $fatal(1);
    end
    $readmemh(stimulus_path, stimulus, 0, cycles - 1);
    response_file = $fopen(response_path, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4ns;
      $fwrite(response_file, "%h\n", scan_out);
      #6ns;
    end
    $fclose(response_file);
    `include "count_enables.svh"
    $display("shift_tb: %0d clock gate enables held at 0", enables_held);
    $display("shift_tb: %0d cycles", cycles);
    $finish;
  end

endmodule
