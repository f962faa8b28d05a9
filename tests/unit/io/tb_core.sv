// Core control testbench: derived values, stop order and counters.
`timescale 1ps / 1ps

module tb_core;

  localparam int CORE_HALF = 588;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         enable = 1'b0;
  logic         rx_stopped = 1'b1;
  logic         rx_reset = 1'b0;
  logic         ppi_reset = 1'b0;
  logic         rx_fifo_empty = 1'b1;
  logic [31:0]  ptp_time_ns = 32'h1234_5678;

  logic [10:0]  reg_slice_width = 11'd960;
  logic [11:0]  reg_rows = 12'd1536;
  logic [2:0]   reg_slice_height = 3'd1;
  logic [12:0]  reg_chunk_bytes = 13'd960;
  logic [12:0]  reg_frag_bytes = 13'd320;
  logic [7:0]   reg_rc_target = 8'd22;
  logic [23:0]  reg_line_period = 24'h298DF0;
  logic [23:0]  reg_fill_rgb = 24'h123456;

  logic [10:0]  cfg_slice_width;
  logic [11:0]  cfg_rows;
  logic [2:0]   cfg_slice_height;
  logic [12:0]  cfg_chunk_bytes;
  logic [12:0]  cfg_frag_bytes;
  logic [7:0]   cfg_rc_target;
  logic [23:0]  cfg_line_period;
  logic [23:0]  cfg_fill_rgb;
  logic [8:0]   cfg_slot_words;
  logic [5:0]   cfg_slot_count;
  logic [8:0]   cfg_groups;
  logic [31:0]  cfg_ptp_time;

  logic         core_run;
  logic         core_drain;
  logic         core_stopped;
  logic         core_clock_enable;
  logic         ppi_reset_seen;
  logic [2:0]   unit_idle = 3'b111;
  logic [8:0]   events = '0;
  logic [135:0] status_level;
  logic [4:0]   irq_events;

  always #CORE_HALF clk = ~clk;

  core_ctrl #(
    .IDLE_UNITS (3)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .enable            (enable),
    .rx_stopped        (rx_stopped),
    .rx_reset          (rx_reset),
    .ppi_reset         (ppi_reset),
    .rx_fifo_empty     (rx_fifo_empty),
    .ptp_time_ns       (ptp_time_ns),
    .reg_slice_width   (reg_slice_width),
    .reg_rows          (reg_rows),
    .reg_slice_height  (reg_slice_height),
    .reg_chunk_bytes   (reg_chunk_bytes),
    .reg_frag_bytes    (reg_frag_bytes),
    .reg_rc_target     (reg_rc_target),
    .reg_line_period   (reg_line_period),
    .reg_fill_rgb      (reg_fill_rgb),
    .cfg_slice_width   (cfg_slice_width),
    .cfg_rows          (cfg_rows),
    .cfg_slice_height  (cfg_slice_height),
    .cfg_chunk_bytes   (cfg_chunk_bytes),
    .cfg_frag_bytes    (cfg_frag_bytes),
    .cfg_rc_target     (cfg_rc_target),
    .cfg_line_period   (cfg_line_period),
    .cfg_fill_rgb      (cfg_fill_rgb),
    .cfg_slot_words    (cfg_slot_words),
    .cfg_slot_count    (cfg_slot_count),
    .cfg_groups        (cfg_groups),
    .cfg_ptp_time      (cfg_ptp_time),
    .core_run          (core_run),
    .core_drain        (core_drain),
    .core_stopped      (core_stopped),
    .core_clock_enable (core_clock_enable),
    .ppi_reset_seen    (ppi_reset_seen),
    .unit_idle         (unit_idle),
    .evt_late          (events[0]),
    .evt_window        (events[1]),
    .evt_duplicate     (events[2]),
    .evt_no_slot       (events[3]),
    .evt_malformed     (events[4]),
    .evt_incomplete    (events[5]),
    .evt_row_decoded   (events[6]),
    .evt_resync        (events[7]),
    .evt_lock_lost     (events[8]),
    .stream_synced     (4'h5),
    .stream_locked     (4'hA),
    .status_level      (status_level),
    .irq_events        (irq_events)
  );

  int errors = 0;
  bit passed = 1'b0;
  int ppi_pulses = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Enable, wait for core_run and compare the derived values
  task automatic start(input int width, input int chunk);
    int words;
    int slots;
    reg_slice_width = 11'(width);
    reg_chunk_bytes = 13'(chunk);
    enable = 1'b1;
    cycles(6);
    rx_stopped = 1'b0;                             // rx loads too
    cycles(14);
    words = (chunk + 15) / 16;
    slots = 1024 / words;
    if (slots > 32) slots = 32;
    if (!core_run || core_stopped) fail("not running after enable");
    if (cfg_groups != 9'(width / 3) || cfg_slot_words != 9'(words) || cfg_slot_count != 6'(slots)) begin
      fail($sformatf("width %0d chunk %0d: groups %0d words %0d slots %0d", width, chunk,
                     cfg_groups, cfg_slot_words, cfg_slot_count));
    end
    if (cfg_fill_rgb != reg_fill_rgb || cfg_line_period != reg_line_period || cfg_rows != reg_rows) begin
      fail("shadow configuration differs");
    end
  endtask

  task automatic stop();
    enable = 1'b0;
    cycles(6);
    rx_stopped = 1'b1;
    cycles(24);
    if (!core_stopped || core_run || core_drain) fail("not stopped after disable");
  endtask

  initial begin
    cycles(4);
    rst = 1'b0;
    cycles(4);
    if (!core_stopped || core_run) fail("running after reset");
    if (cfg_ptp_time != 32'h1234_5678) fail("ptp time not registered");

    // DERIVED VALUES
    start(960, 960);
    stop();
    start(1023, 16);
    stop();
    start(3, 4096);
    stop();
    start(1020, 1040);
    stop();
    for (int n = 0; n < 40; n++) begin
      start(3 * $urandom_range(1, 341), $urandom_range(16, 4096));
      stop();
    end
    $display("derived values checked");

    // STOP ORDER
    start(960, 960);
    rx_fifo_empty = 1'b0;
    unit_idle = 3'b000;
    enable = 1'b0;
    cycles(20);
    if (core_drain || !core_run) fail("drain before rx stopped");
    rx_stopped = 1'b1;
    cycles(20);
    if (core_drain) fail("drain with the rx FIFO not empty");
    rx_fifo_empty = 1'b1;
    cycles(5);
    if (!core_drain) fail("no drain with rx stopped and the FIFO empty");
    unit_idle = 3'b011;
    cycles(20);
    if (core_stopped || !core_run) fail("stopped before every unit is idle");
    unit_idle = 3'b111;
    cycles(5);
    if (!core_stopped || core_run || core_drain) fail("not stopped with every unit idle");
    cycles(3);
    if (core_clock_enable) fail("clock gate open while stopped");

    // An rx reset counts as stopped
    start(960, 960);
    rx_reset = 1'b1;
    enable = 1'b0;
    cycles(30);
    if (!core_stopped) fail("rx reset does not count as stopped");
    rx_stopped = 1'b1;
    rx_reset = 1'b0;

    // An enable that rx has not answered yet: its stopped flag is still the one of the previous stop when the
    // disable comes, so the core waits until rx has started and stopped again.
    reg_slice_width = 11'd960;
    reg_chunk_bytes = 13'd960;
    enable = 1'b1;
    cycles(20);
    enable = 1'b0;
    cycles(30);
    if (core_drain || core_stopped || !core_run) fail("drain on the stopped flag of the previous stop");
    rx_stopped = 1'b0;
    cycles(10);
    if (core_drain || core_stopped) fail("drain while rx runs");
    rx_stopped = 1'b1;
    cycles(20);
    if (!core_stopped || core_run || core_drain) fail("not stopped once rx has started and stopped");
    // ... and an rx reset in its place answers the enable too
    enable = 1'b1;
    cycles(20);
    enable = 1'b0;
    cycles(30);
    if (core_drain || core_stopped) fail("drain on the stopped flag of the previous stop");
    rx_reset = 1'b1;
    cycles(4);
    rx_reset = 1'b0;
    cycles(20);
    if (!core_stopped || core_run || core_drain) fail("not stopped after an rx reset in the session");
    $display("stop order checked");

    // COUNTERS AND EVENTS
    start(960, 960);
    for (int e = 0; e < 8; e++) begin
      repeat (e + 1) begin
        events[e] = 1'b1;
        cycles(1);
        events[e] = 1'b0;
        cycles(1);
      end
    end
    events[8] = 1'b1;
    cycles(1);
    events[8] = 1'b0;
    cycles(4);
    for (int e = 0; e < 8; e++) begin
      if (status_level[16*e +: 16] != 16'(e + 1)) begin
        fail($sformatf("counter %0d is %0d", e, status_level[16*e +: 16]));
      end
    end
    if (status_level[135:128] != 8'hA5) fail("synced and locked levels");
    stop();
    start(960, 960);
    if (status_level[127:0] != '0) fail("counters not cleared at enable");
    events[0] = 1'b1;
    cycles(70000);
    events[0] = 1'b0;
    cycles(3);
    if (status_level[15:0] != 16'hFFFF) fail("counter does not saturate");
    $display("counters checked");

    // PPI RESET
    ppi_reset = 1'b1;
    cycles(5);
    if (ppi_reset_seen) fail("ppi_reset_seen during the reset");
    ppi_reset = 1'b0;
    cycles(3);
    if (ppi_pulses != 1) fail($sformatf("%0d ppi_reset_seen pulses", ppi_pulses));

    // CORE RESET RESTARTS FROM THE CURRENT CONFIGURATION
    rst = 1'b1;
    cycles(4);
    if (!core_clock_enable) fail("clock gate closed in reset");
    rst = 1'b0;
    cycles(20);
    if (!core_run || cfg_slice_width != 11'd960) fail("no restart after the core reset");
    $display("resets checked");

    if (errors != 0) begin
      $fatal(1, "tb_core: %0d errors", errors);
    end
    $display("tb_core: PASS");
    passed = 1'b1;
  end

  always @(posedge clk) begin
    if (ppi_reset_seen) ppi_pulses++;
  end

  initial begin
    #5ms;
    $fatal(1, "tb_core: time-out");
  end

endmodule
