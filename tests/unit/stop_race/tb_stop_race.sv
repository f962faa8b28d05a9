`timescale 1ns/1ps
// Enable then disable in the next APB access, with the enable late into the rx domain.
module tb_stop_race;

  localparam real CORE_PERIOD = 1.1765;
  localparam real RX_PERIOD = 6.4;
  localparam real PPI_PERIOD = 2.6667;
  localparam real APB_PERIOD = 10.0;
  localparam real ENABLE_LATE_NS = 2.0;
  localparam int  TRIALS = 64;
  localparam int  RX_STEPS = 8;
  localparam int  CORE_STEPS = TRIALS / RX_STEPS;
  localparam int  RX_DEPTH = 1 << 15;
  localparam int  FRAME_DEPTH = 4096;
  localparam int  REGS_DEPTH = 64;
  localparam real STOP_LIMIT_NS = 20_000.0;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] STREAM_ID = 12'h040;

  // CLOCKS
  // rx_clk and apb_clk can be shifted between trials: a time in rx_align or apb_align becomes the next
  // rising edge, by stretching the low phase, and the clock runs at its period from there.
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ppi_clk = 1'b0;
  logic apb_clk = 1'b0;
  real  rx_align = 0.0;
  real  apb_align = 0.0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(PPI_PERIOD / 2.0) ppi_clk = ~ppi_clk;

  initial forever begin
    real rise;
    real next;
    rx_clk = 1'b1;
    rise = $realtime;
    #(RX_PERIOD / 2.0);
    rx_clk = 1'b0;
    next = (rx_align > 0.0) ? rx_align : rise + RX_PERIOD;
    rx_align = 0.0;
    #(next - $realtime);
  end

  initial forever begin
    real rise;
    real next;
    apb_clk = 1'b1;
    rise = $realtime;
    #(APB_PERIOD / 2.0);
    apb_clk = 1'b0;
    next = (apb_align > 0.0) ? apb_align : rise + APB_PERIOD;
    apb_align = 0.0;
    #(next - $realtime);
  end

  // DUT
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        ppi_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [63:0] rx_axis_tdata = '0;
  logic [7:0]  rx_axis_tkeep = '0;
  logic        rx_axis_tvalid = 1'b0;
  logic        rx_axis_tlast = 1'b0;
  logic        rx_axis_tuser = 1'b0;
  logic [63:0] ppi_tx_data_hs;
  logic [7:0]  ppi_tx_valid_hs;
  logic [3:0]  ppi_tx_request_hs;
  logic        ppi_tx_request_hs_clk;
  logic [3:0]  ppi_tx_ready_hs = '0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] ptp_time_ns = '0;
  logic        irq;
  logic [31:0] scan_out;

  avtp_vdec dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .rx_clk                (rx_clk),
    .rx_rst_n              (rx_rst_n),
    .ppi_clk               (ppi_clk),
    .ppi_rst_n             (ppi_rst_n),
    .apb_clk               (apb_clk),
    .apb_rst_n             (apb_rst_n),
    .rx_axis_tdata         (rx_axis_tdata),
    .rx_axis_tkeep         (rx_axis_tkeep),
    .rx_axis_tvalid        (rx_axis_tvalid),
    .rx_axis_tlast         (rx_axis_tlast),
    .rx_axis_tuser         (rx_axis_tuser),
    .ppi_tx_data_hs        (ppi_tx_data_hs),
    .ppi_tx_valid_hs       (ppi_tx_valid_hs),
    .ppi_tx_request_hs     (ppi_tx_request_hs),
    .ppi_tx_request_hs_clk (ppi_tx_request_hs_clk),
    .ppi_tx_ready_hs       (ppi_tx_ready_hs),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_pstrb             (4'hF),
    .apb_pprot             (3'h0),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .ptp_time_ns           (ptp_time_ns),
    .irq                   (irq),
    .scan_en               (1'b0),
    .scan_mode             (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out)
  );

  always @(posedge core_clk)
    ptp_time_ns <= 32'(longint'($floor($realtime)));

  always @(posedge ppi_clk)
    ppi_tx_ready_hs <= ppi_tx_request_hs;

  // LATE ENABLE INTO RX
  // The enable register reaches the listener 2 ns after the core, as a route within the crossing bound can.
  // The force is made again at every change, because Verilator updates a forced value only when the original
  // driver changes, and the bench also runs there.
  logic enable_late = 1'b0;

  always @(dut.reg_enable)
    enable_late <= #(ENABLE_LATE_NS) dut.reg_enable;

  always @(enable_late)
    force dut.u_avtp_rx.enable = enable_late;

  // CASE DATA
  logic [107:0] rx_mem [RX_DEPTH];
  logic [43:0]  regs_mem [REGS_DEPTH];
  int           frame_first [FRAME_DEPTH];
  int           frame_length [FRAME_DEPTH];
  int           frames = 0;
  int           next_frame = 0;
  logic [63:0]  stream0_id = '0;

  function automatic logic [63:0] frame_id(input int first);
    logic [63:0] id;
    for (int i = 0; i < 8; i++)
      id[63 - 8 * i -: 8] = rx_mem[first + (18 + i) / 8][8 * ((18 + i) % 8) +: 8];
    return id;
  endfunction

  task automatic load_case(input string case_dir);
    int beats = 0;
    int first = 0;
    for (int i = 0; i < RX_DEPTH; i++)
      rx_mem[i] = '1;
    for (int i = 0; i < REGS_DEPTH; i++)
      regs_mem[i] = '1;
    $readmemh({case_dir, "/rx.hex"}, rx_mem);
    $readmemh({case_dir, "/regs.hex"}, regs_mem);

    for (int i = 0; i < REGS_DEPTH && regs_mem[i] !== '1; i++) begin
      if (regs_mem[i][43:32] == STREAM_ID)
        stream0_id[63:32] = regs_mem[i][31:0];
      if (regs_mem[i][43:32] == STREAM_ID + 12'h004)
        stream0_id[31:0] = regs_mem[i][31:0];
    end

    // stream 0's frames, ID in bytes 18 to 25
    while (beats < RX_DEPTH && rx_mem[beats] !== '1)
      beats++;
    while (first < beats && frames < FRAME_DEPTH) begin
      int last = first;
      while (last < beats && !rx_mem[last][72])
        last++;
      if (last - first >= 4 && frame_id(first) == stream0_id) begin
        frame_first[frames] = first;
        frame_length[frames] = last - first + 1;
        frames++;
      end
      first = last + 1;
    end
  endtask

  // AXI4-STREAM PLAYER
  // Drives count frames of stream 0 back to back, the first beat at the rx_clk edge at first_edge.
  bit playing = 1'b0;

  task automatic play(input real first_edge, input int count);
    playing = 1'b1;
    #(first_edge - 1.0 - $realtime);
    for (int f = 0; f < count; f++) begin
      int first = frame_first[next_frame];
      for (int b = 0; b < frame_length[next_frame]; b++) begin
        @(posedge rx_clk);
        rx_axis_tvalid <= 1'b1;
        rx_axis_tdata <= rx_mem[first + b][63:0];
        rx_axis_tkeep <= rx_mem[first + b][71:64];
        rx_axis_tlast <= rx_mem[first + b][72];
        rx_axis_tuser <= rx_mem[first + b][73];
      end
      next_frame = (next_frame + 1) % frames;
    end
    @(posedge rx_clk);
    rx_axis_tvalid <= 1'b0;
    rx_axis_tlast <= 1'b0;
    playing = 1'b0;
  endtask

  // APB MASTER
  // Outputs of the block change only at rising edges, so they are sampled at the falling edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    logic ready;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    do begin
      @(negedge apb_clk);
      apb_penable = 1'b1;
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_clk);
    end while (ready !== 1'b1);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, what);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    apb_access(1'b1, address, data, value, error);
    if (error !== 1'b0)
      fail($sformatf("write of %08h to %03h refused", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'h0, value, error);
    if (error !== 1'b0)
      fail($sformatf("read of %03h refused", address));
  endtask

  // Every domain reset, then the configuration of regs.hex without its enable.
  task automatic reset_and_configure();
    logic [31:0] value;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ppi_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(300.0);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ppi_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    apb_read(ID, value);
    for (int i = 0; i < REGS_DEPTH && regs_mem[i] !== '1; i++)
      if (regs_mem[i][43:32] != CTRL)
        apb_write(regs_mem[i][43:32], regs_mem[i][31:0]);
    wait_stopped(value);
  endtask

  task automatic wait_stopped(output logic [31:0] status);
    real start = $realtime;
    forever begin
      apb_read(STATUS, status);
      if (status[2:0] === 3'b111)
        break;
      if ($realtime - start > STOP_LIMIT_NS) begin
        fail($sformatf("STATUS %08h, not all stopped within %0.0f ns", status, STOP_LIMIT_NS));
        break;
      end
    end
  endtask

  // SESSION MONITOR
  // A session starts with the enable register rising. The core may drain only once the rx stopped flag
  // has fallen and risen again within the session.
  bit  rx_left_stop = 1'b0;
  bit  rx_stopped_again = 1'b0;
  bit  fragment_taken = 1'b0;
  real core_edge_ns = 0.0;
  real core_phase_ns = 0.0;
  real enable_ns = -1.0;
  real core_disable_ns = -1.0;
  real core_rx_low_ns = -1.0;
  real core_stage_ns [2];
  real rx_stage_ns [2];

  always @(posedge core_clk)
    core_edge_ns = $realtime;

  always @(posedge dut.reg_enable) begin
    rx_left_stop = 1'b0;
    rx_stopped_again = 1'b0;
    fragment_taken = 1'b0;
    enable_ns = $realtime;
    core_phase_ns = $realtime - core_edge_ns;
    core_disable_ns = -1.0;
    core_rx_low_ns = -1.0;
  end

  // first synchronizer stages of the enable, for the delay check
  always @(posedge dut.u_core_ctrl.u_enable_sync.sync_stage1)
    core_stage_ns[0] = $realtime;

  always @(negedge dut.u_core_ctrl.u_enable_sync.sync_stage1)
    core_stage_ns[1] = $realtime;

  always @(posedge dut.u_avtp_rx.u_enable_sync.sync_stage1)
    rx_stage_ns[0] = $realtime;

  always @(negedge dut.u_avtp_rx.u_enable_sync.sync_stage1)
    rx_stage_ns[1] = $realtime;

  always @(negedge dut.rx_stopped)
    rx_left_stop = 1'b1;

  always @(posedge dut.rx_stopped)
    if (rx_left_stop)
      rx_stopped_again = 1'b1;

  always @(posedge dut.u_avtp_rx.take)
    fragment_taken = 1'b1;

  always @(negedge dut.u_core_ctrl.enable_sync)
    if (core_disable_ns < 0.0)
      core_disable_ns = $realtime;

  always @(negedge dut.u_core_ctrl.rx_stopped_sync)
    if (core_rx_low_ns < 0.0)
      core_rx_low_ns = $realtime;

  always @(posedge dut.core_drain)
    if (!rx_stopped_again)
      fail($sformatf("core drain starts while rx has %s since its load",
                     rx_left_stop ? "not stopped again" : "not left its stop"));

  // TRIALS
  int  window_hits = 0;
  int  failed_trials = 0;
  int  taken_trials = 0;

  task automatic run_trial(input int trial);
    int  rx_step = trial % RX_STEPS;
    int  core_step = trial / RX_STEPS;
    real shift;
    real write_edge;
    real rx_lag;
    real rx_grid;
    real rx_first;
    real first_beat;
    int  errors_before = errors;
    int  fifo_words;
    bit  window;
    string order;
    string verdict;
    logic [31:0] status;

    // Both clocks are shifted from a core_clk edge. The APB edge sweeps the core phase in eighths of the
    // core period, and the first rx edge after the late enable comes 0.7 to 6.3 ns after it in steps of an
    // eighth of the rx period, so that no rx edge meets the enable.
    @(posedge core_clk);
    shift = $realtime + 20.0 * CORE_PERIOD + real'(core_step) * CORE_PERIOD / real'(CORE_STEPS);
    write_edge = shift + 40.0 * APB_PERIOD;
    rx_lag = (real'(rx_step) + 0.875) * RX_PERIOD / real'(RX_STEPS);
    rx_first = write_edge + APB_PERIOD + ENABLE_LATE_NS + rx_lag;
    rx_grid = rx_first - 64.0 * RX_PERIOD;
    apb_align = shift;
    rx_align = rx_grid;

    // The enable register rises at the APB edge after write_edge. The session's fragment has its first beat
    // driven at the second rx edge after the late enable, which brings it to the parser just after the rx
    // load, so rx takes it in every trial. Two frames go before it and one follows it.
    first_beat = rx_first + RX_PERIOD
               - RX_PERIOD * real'(frame_length[next_frame] + frame_length[(next_frame + 1) % frames]);
    fork
      play(first_beat, 4);
    join_none

    #(write_edge - 6.0 - $realtime);
    apb_write(CTRL, 32'h1);
    apb_write(CTRL, 32'h0);
    wait_stopped(status);

    // at the stop
    fifo_words = int'(4'(dut.u_rx_fifo.wr_ptr - dut.u_rx_fifo.rd_ptr)) + int'(dut.u_rx_fifo.rd_valid);
    if (fifo_words != 0 || !dut.rx_fifo_empty)
      fail($sformatf("STATUS %08h shows all stopped with %0d words in the rx FIFO", status, fifo_words));
    if (dut.u_avtp_rx.frame_active || dut.u_avtp_rx.tail_busy || dut.u_avtp_rx.wr_valid)
      fail($sformatf("STATUS %08h shows all stopped with a fragment in rx", status));
    if (!fragment_taken)
      fail("rx took no fragment in the session");
    else
      taken_trials++;

    // The first synchronizer stages must take the enable at the first edge after it arrives, 2 ns late in rx.
    for (int i = 0; i < 2; i++) begin
      real arrival = enable_ns + real'(i) * 2.0 * APB_PERIOD;
      real rx_edge = rx_grid + RX_PERIOD * ($floor((arrival + ENABLE_LATE_NS - rx_grid) / RX_PERIOD) + 1.0);
      if (core_stage_ns[i] <= arrival || core_stage_ns[i] > arrival + CORE_PERIOD + 0.002)
        fail($sformatf("core takes the enable %s at %0.3f ns, sent at %0.3f ns", i ? "fall" : "rise",
                       core_stage_ns[i], arrival));
      if (rx_stage_ns[i] < rx_edge - 0.002 || rx_stage_ns[i] > rx_edge + 0.002)
        fail($sformatf("rx takes the enable %s at %0.3f ns, expected at %0.3f ns", i ? "fall" : "rise",
                       rx_stage_ns[i], rx_edge));
      if (trial == 0)
        $display("enable %s at %0.3f ns: core takes it at %0.3f ns, rx at %0.3f ns (first rx edge after %0.3f ns)",
                 i ? "falls" : "rises", arrival, core_stage_ns[i], rx_stage_ns[i], arrival + ENABLE_LATE_NS);
    end
    if (enable_ns < write_edge + APB_PERIOD - 0.002 || enable_ns > write_edge + APB_PERIOD + 0.002)
      fail($sformatf("enable register rises at %0.3f ns, expected at %0.3f ns", enable_ns, write_edge + APB_PERIOD));

    window = core_disable_ns >= 0.0 && (core_rx_low_ns < 0.0 || core_rx_low_ns > core_disable_ns);
    order = "rx first";
    if (window) begin
      window_hits++;
      order = "disable first";
    end
    verdict = (errors == errors_before) ? "ok" : "FAILED";
    $display("trial %2d: rx edge %0.1f ns after the late enable, core edge %0.3f ns before the enable, %s, %s",
             trial, rx_lag, core_phase_ns, order, verdict);
    while (playing)
      @(posedge rx_clk);

    // A failed trial leaves the rx FIFO behind, so the block is reset to keep the next trial apart.
    if (errors != errors_before) begin
      failed_trials++;
      reset_and_configure();
    end
    #(200.0);
  endtask

  initial begin
    string case_dir;
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/traffic";
    load_case(case_dir);
    if (frames < 8 || stream0_id == '0) begin
      $display("tb_stop_race: FAIL, %0d frames of stream 0 in %s", frames, case_dir);
      $finish;
    end

    reset_and_configure();
    for (int trial = 0; trial < TRIALS; trial++)
      run_trial(trial);

    $display("%0d trials, %0d with the disable at the core before the rx stopped flag fell, %0d failed",
             TRIALS, window_hits, failed_trials);
    if (window_hits == 0)
      fail("no trial met the window");
    if (taken_trials != TRIALS)
      fail($sformatf("rx took a fragment in %0d trials only", taken_trials));
    $display("tb_stop_race: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(5_000_000.0);
    $display("tb_stop_race: FAIL, time-out");
    $finish;
  end

endmodule
