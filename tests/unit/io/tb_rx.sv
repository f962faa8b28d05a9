// Listener and rx FIFO testbench.
`timescale 1ps / 1ps

module tb_rx;

  localparam int RX_HALF   = 3200;
  localparam int CORE_HALF = 588;

  logic         rx_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         rx_rst = 1'b1;
  logic         core_rst = 1'b1;
  logic         core_rst_in_rx;
  logic         rx_rst_in_core;

  logic [63:0]  tdata = '0;
  logic [7:0]   tkeep = '0;
  logic         tvalid = 1'b0;
  logic         tlast = 1'b0;
  logic         tuser = 1'b0;

  logic         enable = 1'b0;
  logic [3:0]   stream_enable = 4'b1011;
  logic [255:0] stream_id;

  logic         wr_valid;
  logic [1:0]   wr_kind;
  logic [127:0] wr_data;
  logic [3:0]   wr_room;
  logic         stopped;
  logic [63:0]  counters;
  logic         evt_error;

  logic         rd_valid;
  logic         rd_ready;
  logic [1:0]   rd_kind;
  logic [127:0] rd_data;
  logic         rd_abort;
  logic         rd_empty;

  always #RX_HALF rx_clk = ~rx_clk;
  always #CORE_HALF core_clk = ~core_clk;

  // Stream IDs of entries 0 to 3, entry 2 stays disabled
  localparam logic [63:0] ID0 = 64'h0011_2233_4455_0000;
  localparam logic [63:0] ID1 = 64'h0011_2233_4455_0001;
  localparam logic [63:0] ID2 = 64'h0011_2233_4455_0002;
  localparam logic [63:0] ID3 = 64'hFEDC_BA98_7654_3210;

  assign stream_id = {ID3, ID2, ID1, ID0};

  sync_cell u_core_rst_sync (.clk(rx_clk), .d(core_rst), .q(core_rst_in_rx));
  sync_cell u_rx_rst_sync (.clk(core_clk), .d(rx_rst), .q(rx_rst_in_core));

  avtp_rx dut_rx (
    .clk           (rx_clk),
    .rst           (rx_rst),
    .fifo_reset    (core_rst_in_rx),
    .axis_tdata    (tdata),
    .axis_tkeep    (tkeep),
    .axis_tvalid   (tvalid),
    .axis_tlast    (tlast),
    .axis_tuser    (tuser),
    .enable        (enable),
    .stream_enable (stream_enable),
    .stream_id     (stream_id),
    .wr_valid      (wr_valid),
    .wr_kind       (wr_kind),
    .wr_data       (wr_data),
    .wr_room       (wr_room),
    .stopped       (stopped),
    .counters      (counters),
    .evt_error     (evt_error)
  );

  rx_fifo dut_fifo (
    .wr_clk      (rx_clk),
    .wr_rst      (rx_rst),
    .wr_peer_rst (core_rst_in_rx),
    .wr_valid    (wr_valid),
    .wr_kind     (wr_kind),
    .wr_data     (wr_data),
    .wr_room     (wr_room),
    .rd_clk      (core_clk),
    .rd_rst      (core_rst),
    .rd_peer_rst (rx_rst_in_core),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_kind     (rd_kind),
    .rd_data     (rd_data),
    .rd_abort    (rd_abort),
    .rd_empty    (rd_empty)
  );

  // EXPECTED COUNTS AND ENTRIES
  int           errors = 0;
  bit           passed = 1'b0;
  int           expect_fragments = 0;
  int           expect_ignored = 0;
  int           expect_errors = 0;
  int           expect_gaps = 0;
  int           last_sequence [4];
  bit           sequence_known [4];

  typedef struct {
    logic [1:0]   kind;
    logic [127:0] data;
    bit           may_stop;    // payload may end early, with a bad end
    bit           skip_words;  // any payload words may come before this end
  } entry_t;

  entry_t       expected [$];
  bit           discard = 1'b0;
  int           received = 0;
  bit           reader_stall = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // READER
  always @(posedge core_clk) begin
    rd_ready <= !reader_stall && ($urandom_range(3) != 0);
  end

  always @(posedge core_clk) begin
    if (rd_abort) begin
      discard = 1'b0;
    end
    if (rd_valid && rd_ready && !core_rst && !rx_rst_in_core) begin
      received++;
      if (discard) begin
        // entries of a frame cut by a reset
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected entry kind %0d data %h", rd_kind, rd_data));
      end else if (rd_kind == 2'd1 && expected[0].kind == 2'd3 && expected[0].skip_words) begin
        // payload of a failed frame
      end else if (expected[0].may_stop && expected[0].kind == 2'd1 && rd_kind == 2'd3) begin
        while (expected.size() != 0 && expected[0].kind == 2'd1) begin
          void'(expected.pop_front());
        end
        void'(expected.pop_front());
      end else begin
        if (rd_kind != expected[0].kind || rd_data != expected[0].data) begin
          fail($sformatf("entry kind %0d data %h, expected kind %0d data %h",
                         rd_kind, rd_data, expected[0].kind, expected[0].data));
        end
        void'(expected.pop_front());
      end
    end
  end

  // FRAME BUILDER
  typedef struct {
    bit          vlan;
    logic [15:0] ethertype;
    logic [7:0]  subtype;
    logic [7:0]  flags;
    logic [63:0] id;
    logic [7:0]  format;
    logic [7:0]  sequence_number;
    logic [31:0] timestamp;
    logic [15:0] frame_number;
    logic [15:0] position;
    logic [15:0] offset;
    int          payload_bytes;
    int          length_field;    // stream_data_length, -1 for 8 + payload
    int          cut_at;          // frame bytes sent, -1 for all
    bit          fcs_bad;
    int          gaps;            // percent of idle cycles
  } frame_t;

  function automatic frame_t default_frame(input logic [63:0] id, input int payload_bytes);
    frame_t frame;
    frame.vlan = 1'b0;
    frame.ethertype = 16'h22F0;
    frame.subtype = 8'h03;
    frame.flags = 8'h81;
    frame.id = id;
    frame.format = 8'h80;
    frame.sequence_number = 8'd0;
    frame.timestamp = $urandom;
    frame.frame_number = 16'($urandom);
    frame.position = 16'($urandom);
    frame.offset = 16'($urandom_range(1023));
    frame.payload_bytes = payload_bytes;
    frame.length_field = -1;
    frame.cut_at = -1;
    frame.fcs_bad = 1'b0;
    frame.gaps = 0;
    return frame;
  endfunction

  function automatic int stream_of(input logic [63:0] id);
    for (int s = 0; s < 4; s++) begin
      if (stream_enable[s] && stream_id[64*s +: 64] == id) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic send_bytes(input logic [7:0] bytes [$], input bit fcs_bad, input int gaps);
    int beats;
    beats = (bytes.size() + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      while (gaps != 0 && $urandom_range(99) < gaps) begin
        tvalid <= 1'b0;
        tdata <= 64'($urandom);
        @(negedge rx_clk);
      end
      for (int i = 0; i < 8; i++) begin
        tdata[8*i +: 8] <= (8*b + i < bytes.size()) ? bytes[8*b + i] : 8'($urandom);
        tkeep[i] <= (8*b + i < bytes.size());
      end
      tvalid <= 1'b1;
      tlast <= (b == beats - 1);
      tuser <= (b == beats - 1) && fcs_bad;
      @(negedge rx_clk);
    end
    tvalid <= 1'b0;
    tlast <= 1'b0;
    tuser <= 1'b0;
  endtask

  // Builds the frame, queues what the FIFO must deliver and sends it
  // Outcome: 0 as the frame says, 1 overflow inside the payload, 2 no room
  // for the header
  task automatic send_frame(input frame_t frame, input bit counted = 1'b1, input int outcome = 0);
    logic [7:0]   bytes [$];
    logic [7:0]   payload [$];
    int           header;
    int           length_field;
    int           stream;
    bit           ours;
    bit           bad;
    int           words;
    entry_t       item;

    for (int i = 0; i < 12; i++) begin
      bytes.push_back(8'($urandom));
    end
    if (frame.vlan) begin
      bytes.push_back(8'h81);
      bytes.push_back(8'h00);
      bytes.push_back(8'($urandom));
      bytes.push_back(8'($urandom));
    end
    header = bytes.size() + 2;
    length_field = (frame.length_field < 0) ? frame.payload_bytes + 8 : frame.length_field;
    bytes.push_back(frame.ethertype[15:8]);
    bytes.push_back(frame.ethertype[7:0]);
    bytes.push_back(frame.subtype);
    bytes.push_back(frame.flags);
    bytes.push_back(frame.sequence_number);
    bytes.push_back(8'd0);
    for (int i = 7; i >= 0; i--) bytes.push_back(frame.id[8*i +: 8]);
    for (int i = 3; i >= 0; i--) bytes.push_back(frame.timestamp[8*i +: 8]);
    bytes.push_back(frame.format);
    for (int i = 0; i < 3; i++) bytes.push_back(8'($urandom));
    bytes.push_back(8'(length_field >> 8));
    bytes.push_back(8'(length_field));
    bytes.push_back(8'($urandom));
    bytes.push_back(8'($urandom));
    bytes.push_back(frame.frame_number[15:8]);
    bytes.push_back(frame.frame_number[7:0]);
    bytes.push_back(frame.position[15:8]);
    bytes.push_back(frame.position[7:0]);
    bytes.push_back(frame.offset[15:8]);
    bytes.push_back(frame.offset[7:0]);
    bytes.push_back(8'($urandom));
    bytes.push_back(8'($urandom));
    for (int i = 0; i < frame.payload_bytes; i++) begin
      payload.push_back(8'($urandom));
      bytes.push_back(payload[i]);
    end
    while (bytes.size() < 60) begin
      bytes.push_back(8'($urandom));
    end
    if (frame.cut_at >= 0) begin
      while (bytes.size() > frame.cut_at) begin
        void'(bytes.pop_back());
      end
    end

    stream = stream_of(frame.id);
    ours = frame.ethertype == 16'h22F0 && frame.subtype == 8'h03 && frame.flags[7] && frame.flags[6:4] == 3'd0
        && frame.flags[0] && frame.format == 8'h80 && stream >= 0 && bytes.size() > header + 16;
    bad = frame.fcs_bad || length_field <= 8 || length_field > 4104
       || bytes.size() < header + 32 + frame.payload_bytes;

    if (counted) begin
      if (!ours) begin
        expect_ignored++;
      end else if (bad || outcome != 0) begin
        expect_errors++;
      end else begin
        expect_fragments++;
        if (sequence_known[stream] && frame.sequence_number != 8'(last_sequence[stream] + 1)) begin
          expect_gaps++;
        end
        sequence_known[stream] = 1'b1;
        last_sequence[stream] = frame.sequence_number;
      end
    end

    // Entries: header, payload words and end, unless the length is refused
    // or the header never arrives
    if (counted && ours && length_field > 8 && length_field <= 4104 && bytes.size() > header + 34
        && outcome != 2) begin
      words = (frame.payload_bytes + 15) / 16;
      item.may_stop = outcome == 1;
      item.skip_words = 1'b0;
      item.kind = 2'd0;
      item.data = '0;
      item.data[1:0] = 2'(stream);
      item.data[17:2] = frame.frame_number;
      item.data[29:18] = frame.position[15:4];
      item.data[31:30] = frame.position[3:2];
      item.data[33:32] = frame.position[1:0];
      item.data[43:34] = frame.offset[9:0];
      item.data[52:44] = 9'(words);
      item.data[56:53] = 4'(frame.payload_bytes);
      item.data[88:57] = frame.timestamp;
      expected.push_back(item);
      if (!bad) begin
        for (int w = 0; w < words; w++) begin
          item.kind = 2'd1;
          item.data = '0;
          for (int i = 0; i < 16; i++) begin
            if (16*w + i < frame.payload_bytes) begin
              item.data[8*i +: 8] = payload[16*w + i];
            end
          end
          expected.push_back(item);
        end
      end
      // A short or failed frame may carry any number of payload words
      item.kind = (bad || outcome != 0) ? 2'd3 : 2'd2;
      item.data = '0;
      item.skip_words = bad;
      expected.push_back(item);
    end

    send_bytes(bytes, frame.fcs_bad, frame.gaps);
  endtask

  task automatic wait_drained();
    int idle;
    idle = 0;
    while (idle < 40) begin
      @(negedge rx_clk);
      idle = (rd_empty && !wr_valid) ? idle + 1 : 0;
    end
  endtask

  task automatic check_counts(input string label);
    wait_drained();
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d entries never arrived, next kind %0d", label, expected.size(), expected[0].kind));
      expected.delete();
    end
    if (counters[15:0] != 16'(expect_fragments) || counters[31:16] != 16'(expect_ignored)
        || counters[47:32] != 16'(expect_errors) || counters[63:48] != 16'(expect_gaps)) begin
      fail($sformatf("%s: counters fragments %0d ignored %0d errors %0d gaps %0d, expected %0d %0d %0d %0d",
                     label, counters[15:0], counters[31:16], counters[47:32], counters[63:48],
                     expect_fragments, expect_ignored, expect_errors, expect_gaps));
    end else begin
      $display("%-28s fragments %0d ignored %0d errors %0d gaps %0d", label,
               expect_fragments, expect_ignored, expect_errors, expect_gaps);
    end
  endtask

  task automatic clear_expected_counts();
    expect_fragments = 0;
    expect_ignored = 0;
    expect_errors = 0;
    expect_gaps = 0;
    for (int s = 0; s < 4; s++) begin
      sequence_known[s] = 1'b0;
    end
  endtask

  // TEST SEQUENCE
  // Stimulus changes on falling edges, away from the edges the design samples
  frame_t frame;
  logic [7:0] runt [$];

  initial begin
    if (!$value$plusargs("seed=%d", errors)) begin
      errors = 1;
    end
    void'($urandom(errors));
    errors = 0;

    repeat (4) @(negedge rx_clk);
    core_rst <= 1'b0;
    rx_rst <= 1'b0;
    repeat (4) @(negedge rx_clk);
    if (!stopped) fail("not stopped after reset");

    // A frame before enable is not taken
    frame = default_frame(ID0, 64);
    send_frame(frame, 1'b0);
    enable <= 1'b1;
    repeat (6) @(negedge rx_clk);
    if (stopped) fail("not running after enable");
    check_counts("before enable");

    // Good frames of several lengths
    for (int n = 1; n <= 40; n++) begin
      frame = default_frame(ID0, n);
      frame.sequence_number = 8'(n);
      send_frame(frame);
    end
    frame = default_frame(ID1, 320);
    send_frame(frame);
    frame = default_frame(ID3, 4096);
    send_frame(frame);
    check_counts("good");

    // VLAN tagged frames
    for (int n = 1; n <= 40; n++) begin
      frame = default_frame(ID1, n);
      frame.vlan = 1'b1;
      frame.sequence_number = 8'(n);
      send_frame(frame);
    end
    check_counts("vlan");

    // Sequence gaps
    frame = default_frame(ID1, 32);
    frame.sequence_number = 8'd43;
    send_frame(frame);
    frame.sequence_number = 8'd44;
    send_frame(frame);
    check_counts("sequence gap");

    // Frames for someone else
    frame = default_frame(ID2, 32);
    send_frame(frame);
    frame = default_frame(64'h1234, 32);
    send_frame(frame);
    frame = default_frame(ID0, 32);
    frame.ethertype = 16'h0800;
    send_frame(frame);
    frame = default_frame(ID0, 32);
    frame.subtype = 8'h02;
    send_frame(frame);
    frame = default_frame(ID0, 32);
    frame.flags = 8'h80;
    send_frame(frame);
    frame = default_frame(ID0, 32);
    frame.format = 8'h81;
    send_frame(frame);
    frame = default_frame(ID0, 32);
    frame.vlan = 1'b1;
    frame.ethertype = 16'h86DD;
    send_frame(frame);
    check_counts("ignored");

    // Bad FCS
    frame = default_frame(ID0, 200);
    frame.fcs_bad = 1'b1;
    send_frame(frame);
    frame.vlan = 1'b1;
    frame.payload_bytes = 7;
    send_frame(frame);
    check_counts("bad fcs");

    // Short frames and refused lengths
    frame = default_frame(ID0, 200);
    frame.cut_at = 120;
    send_frame(frame);
    frame = default_frame(ID0, 200);
    frame.cut_at = 40;
    send_frame(frame);
    frame = default_frame(ID1, 20);
    frame.vlan = 1'b1;
    frame.length_field = 8;
    send_frame(frame);
    frame = default_frame(ID1, 20);
    frame.length_field = 4105;
    send_frame(frame);
    frame = default_frame(ID3, 30);
    frame.cut_at = 47;
    send_frame(frame);
    check_counts("short and length");

    // Random traffic, back to back and with gaps
    for (int n = 0; n < 300; n++) begin
      case ($urandom_range(5))
        0: frame = default_frame(ID2, $urandom_range(1, 300));
        1: frame = default_frame(ID1, $urandom_range(1, 300));
        2: frame = default_frame(ID3, $urandom_range(1, 300));
        default: frame = default_frame(ID0, $urandom_range(1, 300));
      endcase
      frame.vlan = $urandom_range(1);
      frame.sequence_number = 8'($urandom_range(3));
      frame.fcs_bad = ($urandom_range(9) == 0);
      frame.gaps = ($urandom_range(1) == 0) ? 0 : 20;
      if ($urandom_range(15) == 0) begin
        frame.cut_at = $urandom_range(20, 60 + frame.payload_bytes);
      end
      send_frame(frame);
    end
    check_counts("random");

    // Overflow: the reader stops, the frame ends bad with the words that fit
    reader_stall = 1'b1;
    frame = default_frame(ID0, 1000);
    send_frame(frame, 1'b1, 1);
    repeat (20) @(negedge rx_clk);
    if (wr_room != 4'd0) fail($sformatf("room %0d with the reader stopped", wr_room));
    reader_stall = 1'b0;
    check_counts("overflow");

    // The FIFO keeps room for the end word of a frame in progress
    // (eight entries fill it, one more waits in the read register)
    reader_stall = 1'b1;
    frame = default_frame(ID0, 96);
    send_frame(frame);
    frame = default_frame(ID1, 80);
    send_frame(frame, 1'b1, 2);
    repeat (20) @(negedge rx_clk);
    reader_stall = 1'b0;
    check_counts("overflow after a frame");

    // Core reset in the middle of a frame drops it
    frame = default_frame(ID0, 600);
    discard = 1'b1;
    fork
      send_frame(frame, 1'b0);
      begin
        repeat (30) @(negedge rx_clk);
        core_rst <= 1'b1;
        repeat (32) @(negedge rx_clk);
        core_rst <= 1'b0;
      end
    join
    expected.delete();
    expect_errors++;
    repeat (10) @(negedge rx_clk);
    discard = 1'b0;
    frame = default_frame(ID0, 50);
    send_frame(frame);
    check_counts("core reset");

    // Rx reset in the middle of a frame: the core sees an abort, and the
    // first beat after the release starts a frame
    frame = default_frame(ID3, 600);
    discard = 1'b1;
    fork
      send_frame(frame, 1'b0);
      begin
        repeat (40) @(negedge rx_clk);
        rx_rst <= 1'b1;
      end
    join
    expected.delete();
    tvalid <= 1'b1;
    tdata <= '1;
    repeat (20) @(negedge rx_clk);
    if (discard) fail("no abort after the rx reset");
    clear_expected_counts();
    rx_rst <= 1'b0;
    frame = default_frame(ID1, 33);
    send_frame(frame);
    frame.vlan = 1'b1;
    send_frame(frame);
    check_counts("rx reset");

    // Disable waits for the frame boundary
    frame = default_frame(ID0, 500);
    fork
      send_frame(frame);
      begin
        repeat (10) @(negedge rx_clk);
        enable <= 1'b0;
        repeat (20) @(negedge rx_clk);
        if (stopped) fail("stopped inside a frame");
      end
    join
    repeat (10) @(negedge rx_clk);
    if (!stopped) fail("not stopped after the frame");
    frame = default_frame(ID0, 50);
    send_frame(frame, 1'b0);
    check_counts("disable");

    // Enable again loads the shadow and clears the counters
    enable <= 1'b1;
    repeat (6) @(negedge rx_clk);
    clear_expected_counts();
    frame = default_frame(ID0, 50);
    send_frame(frame);
    check_counts("enable again");

    $display("%0d entries received", received);
    if (errors != 0) begin
      $fatal(1, "tb_rx: %0d errors", errors);
    end
    $display("tb_rx: PASS");
    passed = 1'b1;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_rx: time-out");
  end

endmodule
