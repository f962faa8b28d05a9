// Releases every reset from an all-X start, runs one stream to its first PPI packet and flags any unknown output.
module xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time RESET_TIME = 200ns;
  localparam time PACKET_LIMIT = 30us;     // watchdog for each PPI packet
  localparam time TAIL_TIME = 500ns;       // sampling after the APB read
  localparam int APB_WAIT_LIMIT = 4;
  localparam int READY_DELAY = 16;         // ppi_clk cycles from request to ready

  localparam string CASE_DIR = "tests/cases/traffic";
  localparam int REGS_DEPTH = 64;
  localparam int RX_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 2;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] STREAM_ENABLE = 12'h014;
  localparam logic [11:0] STREAM_ID_HI = 12'h040;
  localparam logic [11:0] STREAM_ID_LO = 12'h044;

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

  // INPUTS
  logic [63:0] rx_axis_tdata = '0;
  logic [7:0]  rx_axis_tkeep = '0;
  logic        rx_axis_tvalid = 1'b0;
  logic        rx_axis_tlast = 1'b0;
  logic        rx_axis_tuser = 1'b0;
  logic [3:0]  ppi_tx_ready_hs = '0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] ptp_time_ns = '0;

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
    .scan_in               (32'h0),
    .scan_out              (scan_out)
  );

  // CHECKS
  // Outputs are sampled on the falling edge of their own clock, half a cycle after the register updates.
  bit released;
  int unknown_samples;
  int samples;
  int failures;

  task automatic fail(string message);
    failures++;
    $error("xcheck: %s", message);
  endtask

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

  // CASE FILES
  logic [43:0]  regs [REGS_DEPTH];
  logic [107:0] beats [RX_DEPTH];
  logic [63:0]  expected [EXPECT_DEPTH];
  int           regs_count;
  int           beat_count;
  logic [63:0]  stream_id;

  function automatic logic [7:0] frame_byte(int first, int n);
    logic [107:0] beat;
    beat = beats[first + n / 8];
    return beat[8 * (n % 8) +: 8];
  endfunction

  task automatic load_case();
    foreach (regs[i]) regs[i] = '1;
    foreach (beats[i]) beats[i] = '1;
    foreach (expected[i]) expected[i] = 'x;
    $readmemh({CASE_DIR, "/regs.hex"}, regs);
    $readmemh({CASE_DIR, "/rx.hex"}, beats);
    $readmemh({CASE_DIR, "/expect.hex"}, expected, 0, EXPECT_DEPTH - 1);
    regs_count = 0;
    while (regs_count < REGS_DEPTH && regs[regs_count] !== '1) regs_count++;
    beat_count = 0;
    while (beat_count < RX_DEPTH && beats[beat_count] !== '1) beat_count++;
    if (regs_count == 0 || regs_count >= REGS_DEPTH) fail({CASE_DIR, "/regs.hex is missing or has no end line"});
    if (beat_count == 0 || beat_count >= RX_DEPTH) fail({CASE_DIR, "/rx.hex is missing or has no end line"});
    if ($isunknown({expected[0], expected[1]})) fail({CASE_DIR, "/expect.hex is missing"});
    stream_id = 'x;
    for (int i = 0; i < regs_count; i++) begin
      if (regs[i][43:32] == STREAM_ID_HI) stream_id[63:32] = regs[i][31:0];
      if (regs[i][43:32] == STREAM_ID_LO) stream_id[31:0] = regs[i][31:0];
    end
    if ($isunknown(stream_id)) fail("regs.hex sets no stream ID for stream 0");
  endtask

  // GPTP TIME
  always @(posedge core_clk) ptp_time_ns <= 32'($time / 1000);

  // APB MASTER
  // pready is sampled a quarter cycle before the rising edge that ends the access.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit done);
    int waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    done = 0;
    waits = 0;
    while (!done && waits <= APB_WAIT_LIMIT) begin
      #2500ps;
      read_data = apb_prdata;
      error = apb_pslverr;
      done = apb_pready === 1'b1;
      @(negedge apb_clk);
      waits++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // STREAM_ENABLE is written as stream 0 alone, since fewer streams never break the slot rule.
  task automatic write_registers();
    logic [31:0] value;
    logic [31:0] unused;
    logic error;
    bit done;
    for (int i = 0; i < regs_count; i++) begin
      value = regs[i][43:32] == STREAM_ENABLE ? 32'h1 : regs[i][31:0];
      apb_access(1'b1, regs[i][43:32], value, unused, error, done);
      if (!done || error !== 1'b0) begin
        fail($sformatf("write of %08h to %03h not taken (pready %b, pslverr %b)", value, regs[i][43:32], done, error));
      end
    end
  endtask

  // AXI4-STREAM MAC
  int frames_sent;

  // Frames of stream 0 go out at their case times, one beat an rx_clk cycle; the others are left out.
  task automatic send_stream();
    int first = 0;
    int last;
    int h;
    logic [63:0] id;
    while (first < beat_count) begin
      last = first;
      while (last < beat_count && !beats[last][72]) last++;
      h = (frame_byte(first, 12) == 8'h81 && frame_byte(first, 13) == 8'h00) ? 18 : 14;
      for (int i = 0; i < 8; i++) id[63 - 8 * i -: 8] = frame_byte(first, h + 4 + i);
      if (id == stream_id) begin
        @(posedge rx_clk);
        while ($time < time'(beats[first][107:76]) * 1000) @(posedge rx_clk);
        for (int b = first; b <= last; b++) begin
          rx_axis_tdata <= beats[b][63:0];
          rx_axis_tkeep <= beats[b][71:64];
          rx_axis_tlast <= beats[b][72];
          rx_axis_tuser <= beats[b][73];
          rx_axis_tvalid <= 1'b1;
          @(posedge rx_clk);
        end
        rx_axis_tvalid <= 1'b0;
        rx_axis_tlast <= 1'b0;
        rx_axis_tuser <= 1'b0;
        frames_sent++;
      end
      first = last + 1;
    end
  endtask

  // D-PHY DATA LANES
  // Ready rises a fixed time after request and falls in the cycle after request falls.
  int entry_count;
  always @(posedge ppi_clk) begin
    if (ppi_tx_request_hs !== 4'hF) begin
      ppi_tx_ready_hs <= 4'h0;
      entry_count <= 0;
    end else if (entry_count + 1 >= READY_DELAY) begin
      ppi_tx_ready_hs <= 4'hF;
    end else begin
      entry_count <= entry_count + 1;
    end
  end

  // PPI PACKETS
  // A word is taken on a rising edge with request and ready high, and a packet ends when request falls.
  int packet_words;
  int packets;
  logic [63:0] first_words [2];

  always @(posedge ppi_clk) begin
    if (released && packets < 2) begin
      if (ppi_tx_request_hs === 4'hF && ppi_tx_ready_hs === 4'hF && ppi_tx_valid_hs !== 8'h00) begin
        if (packet_words == 0) first_words[packets] = ppi_tx_data_hs;
        packet_words++;
      end else if (packet_words != 0 && ppi_tx_request_hs === 4'h0) begin
        packets++;
        packet_words = 0;
      end
    end
  end

  // Packet bytes 0 to 3 are the first bytes of lanes 0 to 3. A header of expect.hex is
  // {8'hA5, 6'b0, channel, data type, 8'h00, field, flags}.
  task automatic check_packet(int n, logic [7:0] data_type);
    logic [7:0] identifier;
    logic [15:0] field;
    identifier = first_words[n][7:0];
    field = {first_words[n][39:32], first_words[n][23:16]};
    if (expected[n][63:56] != 8'hA5 || expected[n][47:40] != data_type || expected[n][49:48] != 2'd0) begin
      fail($sformatf("packet %0d of the case is not of type %h on channel 0: %h", n, data_type, expected[n]));
    end else if (identifier !== {expected[n][49:48], expected[n][45:40]} || field !== expected[n][31:16]) begin
      fail($sformatf("packet %0d has identifier %h and field %h, expected %h and %h", n, identifier, field,
                     {expected[n][49:48], expected[n][45:40]}, expected[n][31:16]));
    end else begin
      $display("xcheck: packet %0d, identifier %h field %h, ended at %0t ps after %0d frames", n, identifier,
               field, $time, frames_sent);
    end
  endtask

  task automatic wait_packets(int count);
    fork : watchdog
      wait (packets >= count);
      #PACKET_LIMIT;
    join_any
    disable watchdog;
    if (packets < count) begin
      fail($sformatf("%0d PPI packets by %0t ps, expected %0d (%0d frames sent)", packets, $time, count,
                     frames_sent));
    end
  endtask

  // STATUS shows the block running (stopped bits 0) and stream 0 synchronized, more than 2 us after its row 0.
  task automatic read_status();
    logic [31:0] value;
    logic error;
    bit done;
    apb_access(1'b0, STATUS, 32'h0, value, error, done);
    if (!done) begin
      fail("read of STATUS did not complete");
    end else if (error !== 1'b0 || $isunknown(value)) begin
      fail($sformatf("read of STATUS gave %h with pslverr %b", value, error));
    end else if (value[2:0] != 3'b000 || !value[4]) begin
      fail($sformatf("STATUS reads %h, expected running and stream 0 synchronized", value));
    end else begin
      $display("xcheck: STATUS read %08h at %0t ps", value, $time);
    end
  endtask

  // SEQUENCE
  // The APB ready register must read X before the first clock edge, which shows that the run
  // started from X and not from a two-state or zero start.
  initial begin
    #1ps;
    if (!$isunknown(apb_pready)) begin
      fail($sformatf("FAIL apb_pready is %b before the first clock edge, not X", apb_pready));
    end
    load_case();
    #(RESET_TIME - 1ps);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ppi_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    released = 1'b1;

    write_registers();
    fork
      send_stream();
    join_none

    wait_packets(1);
    if (packets >= 1) begin
      check_packet(0, 8'h00);
      read_status();
      wait_packets(2);
    end
    if (packets >= 2) check_packet(1, 8'h24);
    #TAIL_TIME;

    if (unknown_samples != 0 || failures != 0) begin
      $error("xcheck: FAIL (%0d of %0d samples unknown, %0d other failures)", unknown_samples, samples, failures);
    end else begin
      $display("xcheck: PASS (%0d samples, none unknown)", samples);
    end
    $finish;
  end

endmodule
