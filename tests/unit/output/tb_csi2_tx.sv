`timescale 1ps/1ps
// Unit testbench of the tx FIFO and the CSI-2 packetizer.
module tb_csi2_tx;

  localparam int CORE_HALF = 588;
  localparam int PPI_HALF = 1333;
  localparam int ENTRY_CYCLES = 110;
  localparam int EXIT_CYCLES = 25;
  localparam logic [23:0] FILL = 24'h3C_A5_17;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ppi_clk = 1'b0;
  logic core_rst = 1'b1;
  logic ppi_rst = 1'b1;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(PPI_HALF) ppi_clk = !ppi_clk;

  logic core_rst_seen;
  logic ppi_rst_seen;

  sync_cell u_core_rst_sync (.clk(ppi_clk), .d(core_rst), .q(core_rst_seen));
  sync_cell u_ppi_rst_sync (.clk(core_clk), .d(ppi_rst), .q(ppi_rst_seen));

  // DEVICE UNDER TEST
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [1:0]  wr_kind = '0;
  logic [63:0] wr_data = '0;
  logic        rd_valid;
  logic        rd_ready;
  logic [1:0]  rd_kind;
  logic [63:0] rd_data;
  logic        rd_abort;
  logic        rd_empty;
  logic        enable = 1'b0;
  logic        core_stopped = 1'b1;
  logic        stopped;
  logic [47:0] counters;
  logic [63:0] ppi_data;
  logic [7:0]  ppi_valid;
  logic [3:0]  ppi_request;
  logic        ppi_request_clk;
  logic [3:0]  ppi_ready = 4'h0;

  tx_fifo u_fifo (
    .wr_clk      (core_clk),
    .wr_rst      (core_rst),
    .wr_peer_rst (ppi_rst_seen),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_kind     (wr_kind),
    .wr_data     (wr_data),
    .rd_clk      (ppi_clk),
    .rd_rst      (ppi_rst),
    .rd_peer_rst (core_rst_seen),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_kind     (rd_kind),
    .rd_data     (rd_data),
    .rd_abort    (rd_abort),
    .rd_empty    (rd_empty)
  );

  csi2_tx u_dut (
    .clk                   (ppi_clk),
    .rst                   (ppi_rst),
    .enable                (enable),
    .core_stopped          (core_stopped),
    .core_reset            (core_rst),
    .fill_rgb              (FILL),
    .stopped               (stopped),
    .counters              (counters),
    .rd_valid              (rd_valid),
    .rd_ready              (rd_ready),
    .rd_kind               (rd_kind),
    .rd_data               (rd_data),
    .rd_abort              (rd_abort),
    .rd_empty              (rd_empty),
    .ppi_tx_data_hs        (ppi_data),
    .ppi_tx_valid_hs       (ppi_valid),
    .ppi_tx_request_hs     (ppi_request),
    .ppi_tx_request_hs_clk (ppi_request_clk),
    .ppi_tx_ready_hs       (ppi_ready)
  );

  // REFERENCE FUNCTIONS
  // The ECC is built from each data bit's column of the parity table.
  function automatic logic [7:0] ref_ecc(input logic [23:0] d);
    logic [5:0] column [24] = '{6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
                               6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
                               6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B};
    logic [5:0] p = '0;
    for (int i = 0; i < 24; i++) begin
      if (d[i]) p ^= column[i];
    end
    return {2'b00, p};
  endfunction

  function automatic logic [15:0] ref_crc(input byte unsigned bytes[$]);
    logic [15:0] c = 16'hFFFF;
    foreach (bytes[i]) begin
      for (int b = 0; b < 8; b++) begin
        if (c[0] ^ bytes[i][b]) c = (c >> 1) ^ 16'h8408;
        else c = c >> 1;
      end
    end
    return c;
  endfunction

  // EXPECTED PACKETS
  typedef struct {
    int          data_type;
    int          channel;
    int          field;
    byte unsigned payload[$];
    int          cut_allowed;   // payload may end early and continue in the fill colour
  } packet_t;

  packet_t expected[$];
  int errors = 0;
  int packets_seen = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // WRITE SIDE DRIVER
  typedef struct {
    logic [1:0]  kind;
    logic [63:0] data;
  } entry_t;

  entry_t to_write[$];
  int written = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      wr_valid <= 1'b0;
    end else begin
      if (wr_valid && wr_ready) begin
        written++;
      end
      if (!(wr_valid && !wr_ready)) begin
        if (to_write.size() > 0) begin
          entry_t e;
          e = to_write.pop_front();
          wr_valid <= 1'b1;
          wr_kind <= e.kind;
          wr_data <= e.data;
        end else begin
          wr_valid <= 1'b0;
        end
      end
    end
  end

  task automatic send_line(input int channel, input int frame, input bit first, input bit last,
                           input bit fill, input byte unsigned payload[$], input int words_sent = -1);
    entry_t e;
    packet_t p;
    logic [63:0] d;
    int n = payload.size();
    d = '0;
    d[1:0] = 2'(channel);
    d[17:2] = 16'(frame);
    d[18] = first;
    d[19] = last;
    d[35:20] = 16'(n);
    d[36] = fill;
    e.kind = 2'd0;
    e.data = d;
    to_write.push_back(e);
    for (int w = 0; w < (n + 7) / 8; w++) begin
      if (words_sent >= 0 && w >= words_sent) break;
      d = '0;
      for (int i = 0; i < 8; i++) begin
        if (8 * w + i < n) d[8*i +: 8] = payload[8*w + i];
      end
      e.kind = 2'd1;
      e.data = d;
      to_write.push_back(e);
    end
    p.data_type = 'h24;
    p.channel = channel;
    p.field = n;
    p.payload = payload;
    p.cut_allowed = words_sent >= 0;
    expected.push_back(p);
  endtask

  task automatic send_close(input int channel, input int frame);
    entry_t e;
    logic [63:0] d;
    d = '0;
    d[1:0] = 2'(channel);
    d[17:2] = 16'(frame);
    e.kind = 2'd2;
    e.data = d;
    to_write.push_back(e);
  endtask

  task automatic expect_short(input int data_type, input int channel, input int frame);
    packet_t p;
    p.data_type = data_type;
    p.channel = channel;
    p.field = frame;
    p.payload = {};
    p.cut_allowed = 0;
    expected.push_back(p);
  endtask

  function automatic void random_payload(output byte unsigned payload[$], input int n);
    payload = {};
    for (int i = 0; i < n; i++) payload.push_back(8'($urandom));
  endfunction

  // D-PHY MODEL
  // Ready comes ENTRY_CYCLES after request, and only once request has been
  // low for EXIT_CYCLES after the previous burst.
  int low_count = EXIT_CYCLES;
  int entry_count = 0;
  logic [3:0] request_q = '0;

  always @(posedge ppi_clk) begin
    request_q <= ppi_request;
    if (!ppi_rst && ppi_request != 4'h0 && ppi_request != 4'hF) fail("request differs between lanes");
    if (request_q == 4'h0 && ppi_request == 4'hF && ppi_ready != 4'h0) fail("request rose before ready was seen low");
    if (ppi_request == 4'h0) begin
      ppi_ready <= 4'h0;
      entry_count <= 0;
      if (low_count < EXIT_CYCLES) low_count <= low_count + 1;
    end else if (ppi_ready == 4'h0) begin
      if (low_count < EXIT_CYCLES) begin
        low_count <= low_count + 1;
      end else begin
        entry_count <= entry_count + 1;
        if (entry_count + 1 >= ENTRY_CYCLES) begin
          ppi_ready <= 4'hF;
          low_count <= 0;
        end
      end
    end
  end

  // BURST CAPTURE
  byte unsigned burst[$];
  bit in_burst = 0;
  bit short_seen = 0;

  always @(posedge ppi_clk) begin
    if (!ppi_rst) begin
      if (ppi_request == 4'hF && ppi_ready == 4'hF) begin
        int count;
        count = 0;
        if (ppi_valid == 8'h00) fail("valid low inside a packet");
        if (short_seen) fail("a word after a short last word");
        for (int l = 0; l < 4; l++) begin
          if (ppi_valid[2*l]) burst.push_back(ppi_data[16*l +: 8]);
        end
        for (int l = 0; l < 4; l++) begin
          if (ppi_valid[2*l+1]) burst.push_back(ppi_data[16*l+8 +: 8]);
        end
        for (int i = 0; i < 8; i++) count += ppi_valid[i];
        // Lane bytes fill in order, so the valid bits must be a prefix in byte order.
        for (int i = 0; i < 8; i++) begin
          if (ppi_valid[2*(i%4) + i/4] != (i < count)) fail($sformatf("valid bits %02h are not a byte prefix", ppi_valid));
        end
        if (count < 8) short_seen = 1;
        in_burst = 1;
      end else if (ppi_request == 4'h0 && in_burst) begin
        check_burst();
        burst = {};
        in_burst = 0;
        short_seen = 0;
      end else if (ppi_request == 4'hF && in_burst && ppi_ready != 4'hF) begin
        fail("ready dropped inside a burst");
      end
      if (request_q == 4'hF && ppi_request == 4'hF && ppi_valid == 8'h00) fail("valid low while requesting");
    end
  end

  // A burst must end on its last word; the packet length says where that is.
  task automatic check_burst();
    packet_t p;
    int data_type;
    int channel;
    logic [23:0] d;
    packets_seen++;
    if (burst.size() < 4) begin
      fail("burst shorter than a header");
      return;
    end
    d = {burst[2], burst[1], burst[0]};
    if (burst[3] != ref_ecc(d)) fail($sformatf("ECC %02h, expected %02h", burst[3], ref_ecc(d)));
    data_type = burst[0] & 8'h3F;
    channel = burst[0] >> 6;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected packet type %02h channel %0d", data_type, channel));
      return;
    end
    p = expected.pop_front();
    if (data_type != p.data_type || channel != p.channel || int'({burst[2], burst[1]}) != p.field) begin
      fail($sformatf("packet type %02h channel %0d field %0d, expected type %02h channel %0d field %0d",
                     data_type, channel, {burst[2], burst[1]}, p.data_type, p.channel, p.field));
      return;
    end
    if (data_type != 'h24) begin
      if (burst.size() != 4) fail($sformatf("short packet of %0d bytes", burst.size()));
      return;
    end
    if (burst.size() != p.field + 6) begin
      fail($sformatf("long packet of %0d bytes for word count %0d", burst.size(), p.field));
      return;
    end
    begin
      byte unsigned body[$];
      logic [15:0] crc;
      int cut = p.field;
      body = burst[4 : p.field + 3];
      crc = ref_crc(body);
      if ({burst[p.field + 5], burst[p.field + 4]} != crc) fail($sformatf("CRC %04h, expected %04h",
                                                                       {burst[p.field + 5], burst[p.field + 4]}, crc));
      for (int i = 0; i < p.field; i++) begin
        if (body[i] != p.payload[i]) begin
          cut = i;
          break;
        end
      end
      if (cut < p.field && !p.cut_allowed) fail($sformatf("payload byte %0d differs", cut));
      if (cut < p.field && p.cut_allowed) begin
        cut = cut - cut % 8;
        for (int i = cut; i < p.field; i++) begin
          byte unsigned colour;
          colour = FILL[8 * (i % 3) +: 8];
          if (body[i] != colour) begin
            fail($sformatf("padding byte %0d is %02h, expected %02h", i, body[i], colour));
            break;
          end
        end
        $display("cut line padded from payload byte %0d of %0d", cut, p.field);
      end
    end
  endtask

  // SCENARIO
  task automatic wait_ppi(input int cycles);
    repeat (cycles) @(posedge ppi_clk);
  endtask

  task automatic wait_drained(input int limit);
    int n = 0;
    while ((expected.size() != 0 || to_write.size() != 0) && n < limit) begin
      @(posedge ppi_clk);
      n++;
    end
    wait_ppi(200);
    if (expected.size() != 0) fail($sformatf("%0d packets missing", expected.size()));
  endtask

  byte unsigned payload[$];
  byte unsigned check_value[$] = '{8'hFF, 8'h00, 8'h00, 8'h02, 8'hB9, 8'hDC, 8'hF3, 8'h72,
                                   8'hBB, 8'hD4, 8'hB8, 8'h5A, 8'hC8, 8'h75, 8'hC2, 8'h7C,
                                   8'h81, 8'hF8, 8'h05, 8'hDF, 8'hFF, 8'h00, 8'h00, 8'h01};

  initial begin
    // The table and the check value come first, outside the device.
    if (ref_crc(check_value) != 16'h00F0) fail("reference CRC misses the check value");
    if (ref_ecc(24'h000000) != 8'h00) fail("reference ECC of zero");
    for (int i = 0; i < 24; i++) begin
      logic [23:0] d;
      d = 24'd1 << i;
      if (u_dut.header_ecc(d) != ref_ecc(d)) fail($sformatf("ECC of data bit %0d", i));
    end
    repeat (200) begin
      logic [23:0] d;
      d = 24'($urandom);
      if (u_dut.header_ecc(d) != ref_ecc(d)) fail($sformatf("ECC of %06h", d));
    end

    wait_ppi(80);
    core_rst = 1'b0;
    ppi_rst = 1'b0;
    wait_ppi(10);
    if (ppi_request_clk) fail("clock lane requested while stopped");
    enable = 1'b1;
    core_stopped = 1'b0;
    wait_ppi(10);
    if (!ppi_request_clk) fail("clock lane not requested while running");

    // Word counts 18, 36, 54 and 72 end on every lane phase
    expect_short('h00, 0, 5);
    for (int w = 3; w <= 12; w += 3) begin
      random_payload(payload, 6 * w);
      send_line(0, 5, w == 3, w == 12, 0, payload);
    end
    expect_short('h01, 0, 5);

    // The check value as a line payload
    expect_short('h00, 1, 77);
    send_line(1, 77, 1, 0, 0, check_value);
    wait_drained(20000);
    if (errors == 0) $display("check value payload sent");

    // A close marker, and a frame start on a channel still open
    expect_short('h00, 2, 9);
    random_payload(payload, 5760);
    send_line(2, 9, 1, 0, 1, payload);
    send_close(1, 77);
    expect_short('h01, 1, 77);
    random_payload(payload, 90);
    expect_short('h01, 2, 9);
    expect_short('h00, 2, 10);
    send_line(2, 10, 1, 0, 0, payload);
    wait_drained(20000);

    if (counters[15:0] != 16'd7) fail($sformatf("lines sent %0d, expected 7", counters[15:0]));
    if (counters[31:16] != 16'd1) fail($sformatf("fill lines %0d, expected 1", counters[31:16]));
    if (counters[47:32] != 16'd3) fail($sformatf("frames sent %0d, expected 3", counters[47:32]));

    // Core reset in the middle of a long line: the line is padded, then
    // every open channel gets its FE.
    expect_short('h00, 3, 300);
    random_payload(payload, 5760);
    written = 0;
    send_line(3, 300, 1, 0, 0, payload, 200);
    expect_short('h01, 2, 10);
    expect_short('h01, 3, 300);
    while (written < 150) @(posedge core_clk);
    core_rst = 1'b1;
    to_write = {};
    wait_ppi(80);
    core_rst = 1'b0;
    wait_drained(20000);

    // Traffic after the reset, then a disable
    expect_short('h00, 0, 6);
    random_payload(payload, 1920 * 3);
    send_line(0, 6, 1, 0, 0, payload);
    expect_short('h01, 0, 6);
    while (expected.size() > 1) @(posedge ppi_clk);
    enable = 1'b0;
    wait_ppi(20);
    if (stopped) fail("stopped before the core stopped");
    core_stopped = 1'b1;
    wait_drained(20000);
    if (!stopped) fail("not stopped after the core stopped");
    if (ppi_request_clk) fail("clock lane still requested after the stop");
    if (counters[47:32] != 16'd6) fail($sformatf("frames sent %0d, expected 6", counters[47:32]));

    // An enable that the core has not answered yet: its stopped flag is still the one of the previous stop
    // when the disable comes, so the packetizer runs on until the core has started and stopped again.
    enable = 1'b1;
    wait_ppi(10);
    enable = 1'b0;
    wait_ppi(30);
    if (stopped) fail("stopped on the core's stopped flag of the previous stop");
    core_stopped = 1'b0;
    wait_ppi(10);
    if (stopped) fail("stopped while the core runs");
    core_stopped = 1'b1;
    wait_ppi(10);
    if (!stopped) fail("not stopped once the core has started and stopped");
    // ... and a core reset in its place answers the enable too
    enable = 1'b1;
    wait_ppi(10);
    enable = 1'b0;
    wait_ppi(30);
    if (stopped) fail("stopped on the core's stopped flag of the previous stop");
    core_rst = 1'b1;
    wait_ppi(10);
    core_rst = 1'b0;
    wait_ppi(10);
    if (!stopped) fail("not stopped after a core reset in the session");

    $display("%0d packets checked", packets_seen);
    if (errors == 0) begin
      $display("PASS tb_csi2_tx");
    end else begin
      $display("FAIL tb_csi2_tx: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL tb_csi2_tx: time-out");
    $finish;
  end

endmodule
