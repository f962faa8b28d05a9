`timescale 1ps/1ps
// Unit testbench of the line stitch and the colour conversion.
module tb_stitch;

  localparam int HALF = 588;
  localparam int LEAD_PIXELS = 169;
  localparam logic [23:0] FILL = 24'hC0_FF_EE;

  int width = 960;
  int sink_mode = 0;        // 0 always ready, 1 at the PPI's word rate, 2 long stalls
  int engine_busy = 0;      // percent of cycles an engine has no pixel

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic core_run = 1'b0;

  always #(HALF) clk = !clk;

  // DEVICE UNDER TEST
  logic              ppi_reset_seen = 1'b0;
  logic              stitch_idle;
  logic              colour_idle;
  logic              cmd_valid = 1'b0;
  logic              cmd_ready;
  logic [1:0]        cmd_kind = '0;
  logic [1:0]        cmd_stream = '0;
  logic [15:0]       cmd_frame = '0;
  logic              cmd_first = 1'b0;
  logic              cmd_last = 1'b0;
  logic [1:0]        pix_valid = '0;
  logic [1:0]        pix_ready;
  logic [1:0][25:0]  pix_data = '0;
  logic [1:0]        pix_last = '0;
  logic              out_valid;
  logic              out_ready;
  logic [1:0]        out_kind;
  logic [51:0]       out_data;
  logic              out_fill;
  logic              out_end;
  logic              wr_valid;
  logic              wr_ready = 1'b0;
  logic [1:0]        wr_kind;
  logic [63:0]       wr_data;

  line_stitch u_stitch (
    .clk             (clk),
    .rst             (rst),
    .core_run        (core_run),
    .cfg_slice_width (11'(width)),
    .ppi_reset_seen  (ppi_reset_seen),
    .idle            (stitch_idle),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_kind        (cmd_kind),
    .cmd_stream      (cmd_stream),
    .cmd_frame       (cmd_frame),
    .cmd_first       (cmd_first),
    .cmd_last        (cmd_last),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_last        (pix_last),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_kind        (out_kind),
    .out_data        (out_data),
    .out_fill        (out_fill),
    .out_end         (out_end)
  );

  ycocg_rgb u_colour (
    .clk          (clk),
    .rst          (rst),
    .cfg_fill_rgb (FILL),
    .idle         (colour_idle),
    .in_valid     (out_valid),
    .in_ready     (out_ready),
    .in_kind      (out_kind),
    .in_data      (out_data),
    .in_fill      (out_fill),
    .in_end       (out_end),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_kind      (wr_kind),
    .wr_data      (wr_data)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, text);
  endtask

  // REFERENCE CONVERSION
  function automatic int clamp(input int v);
    return v < 0 ? 0 : v > 255 ? 255 : v;
  endfunction

  function automatic logic [23:0] to_bgr(input logic [25:0] pixel);
    int y = pixel[25:18];
    int co = $signed(pixel[17:9]);
    int cg = $signed(pixel[8:0]);
    int t = y - (cg >>> 1);
    int g = cg + t;
    int b = t - (co >>> 1);
    int r = b + co;
    return {8'(clamp(r)), 8'(clamp(g)), 8'(clamp(b))};
  endfunction

  // SCENARIO
  typedef struct {
    int kind;
    int stream;
    int frame;
    bit first;
    bit last;
    bit dropped;
  } command_t;

  command_t commands[$];
  logic [25:0] lines [$][2][$];     // engine pixels of each decoded line
  int engine_line [2];
  int engine_index [2];
  int engine0_taken [$];            // engine 0 pixels taken, per decoded line

  typedef struct {
    logic [1:0]  kind;
    logic [63:0] data;
  } entry_t;

  entry_t expected[$];
  int received = 0;

  task automatic add_command(input int kind, input int stream, input int frame, input bit first,
                             input bit last, input bit dropped);
    command_t c;
    logic [63:0] marker;
    byte unsigned bytes[$];
    c.kind = kind;
    c.stream = stream;
    c.frame = frame;
    c.first = first;
    c.last = last;
    c.dropped = dropped;
    commands.push_back(c);
    if (kind == 0) begin
      logic [25:0] slices [2][$];
      for (int e = 0; e < 2; e++) begin
        for (int x = 0; x < width; x++) begin
          logic [25:0] p;
          p = 26'($urandom);
          slices[e].push_back(p);
        end
      end
      lines.push_back(slices);
      if (!dropped) begin
        for (int e = 0; e < 2; e++) begin
          foreach (slices[e][x]) begin
            logic [23:0] bgr;
            bgr = to_bgr(slices[e][x]);
            bytes.push_back(bgr[7:0]);
            bytes.push_back(bgr[15:8]);
            bytes.push_back(bgr[23:16]);
          end
        end
      end
    end
    if (kind == 1 && !dropped) begin
      for (int x = 0; x < 2 * width; x++) begin
        bytes.push_back(FILL[7:0]);
        bytes.push_back(FILL[15:8]);
        bytes.push_back(FILL[23:16]);
      end
    end
    if (dropped) return;
    marker = '0;
    marker[1:0] = 2'(stream);
    marker[17:2] = 16'(frame);
    if (kind != 2) begin
      marker[18] = first;
      marker[19] = last;
      marker[35:20] = 16'(6 * width);
      marker[36] = kind == 1;
    end
    begin
      entry_t m;
      m.kind = (kind == 2) ? 2'd2 : 2'd0;
      m.data = marker;
      expected.push_back(m);
    end
    for (int w = 0; w < (bytes.size() + 7) / 8; w++) begin
      entry_t m;
      logic [63:0] d;
      d = '0;
      for (int i = 0; i < 8; i++) begin
        if (8 * w + i < bytes.size()) d[8*i +: 8] = bytes[8*w + i];
      end
      m.kind = 2'd1;
      m.data = d;
      expected.push_back(m);
    end
  endtask

  // ROW SCHEDULER MODEL
  int next_command = 0;
  int reset_before = -1;            // command index before which ppi_reset_seen pulses

  always @(posedge clk) begin
    if (!rst && core_run) begin
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
        next_command++;
      end else if (!cmd_valid && next_command < commands.size() && next_command != reset_before
                   && $urandom_range(0, 3) == 0) begin
        command_t c;
        c = commands[next_command];
        cmd_valid <= 1'b1;
        cmd_kind <= 2'(c.kind);
        cmd_stream <= 2'(c.stream);
        cmd_frame <= 16'(c.frame);
        cmd_first <= c.first;
        cmd_last <= c.last;
      end
    end
  end

  // ENGINE MODELS
  int stalled_cycles [2];

  for (genvar e = 0; e < 2; e++) begin : g_engine
    always @(posedge clk) begin
      if (!rst && core_run) begin
        if (pix_valid[e] && !pix_ready[e]) stalled_cycles[e]++;
        if (pix_valid[e] && pix_ready[e]) begin
          if (e == 0) engine0_taken[engine_line[e]]++;
          engine_index[e]++;
          if (engine_index[e] == width) begin
            engine_index[e] = 0;
            engine_line[e]++;
          end
        end
        if (engine_line[e] < lines.size() && $urandom_range(0, 99) >= engine_busy) begin
          pix_valid[e] <= 1'b1;
          pix_data[e] <= lines[engine_line[e]][e][engine_index[e]];
          pix_last[e] <= engine_index[e] == width - 1;
        end else begin
          pix_valid[e] <= 1'b0;
        end
      end
    end
  end

  // LEAD CHECK AT THE STITCH OUTPUT
  int marker_line = 0;
  int cycle = 0;
  int line_start_cycle = 0;
  int min_lead = 1 << 30;
  real slowest = 1.0e9;
  real min_rate = 0.0;      // least line output rate with an always-ready sink, pixels a cycle

  // Sampled on the falling edge, when the counts of the last rising edge are settled.
  always @(negedge clk) begin
    cycle++;
    if (!rst && core_run && out_valid && out_ready && out_kind == 2'd0 && !out_data[36]) begin
      int need;
      int taken;
      need = (width < LEAD_PIXELS) ? width : LEAD_PIXELS;
      while (commands[marker_line].kind != 0 || commands[marker_line].dropped) marker_line++;
      taken = engine0_taken[decoded_index(marker_line)];
      if (taken < need) fail($sformatf("line start with %0d pixels of slice 0, lead is %0d", taken, need));
      if (taken < min_lead) min_lead = taken;
      line_start_cycle = cycle;
      marker_line++;
    end
    if (!rst && out_valid && out_ready && out_kind == 2'd1 && out_end && !out_fill) begin
      real rate;
      rate = 2.0 * width / (cycle - line_start_cycle + 1);
      if (rate < slowest) slowest = rate;
    end
  end

  function automatic int decoded_index(input int command);
    int n = 0;
    for (int i = 0; i < command; i++) begin
      if (commands[i].kind == 0) n++;
    end
    return n;
  endfunction

  // SINK
  // Mode 1 takes words like the PPI: from 16 cycles after a line start it
  // needs one word in every slot of 375 out of 850 cycles until the line
  // ends, and a slot without a word means the PPI would have run dry.
  int sink_phase = 0;
  int words_due = 0;
  int start_delay = 0;
  int dry_slots = 0;

  always @(posedge clk) begin
    if (!rst) begin
      case (sink_mode)
        0: wr_ready <= 1'b1;
        1: begin
          sink_phase = (sink_phase + 375) % 850;
          if (words_due == 0) begin
            wr_ready <= 1'b1;
          end else if (start_delay > 0) begin
            start_delay--;
            wr_ready <= 1'b0;
          end else begin
            wr_ready <= sink_phase < 375;
          end
        end
        default: wr_ready <= ($urandom_range(0, 999) < 3) ? !wr_ready : wr_ready;
      endcase
      if (sink_mode == 1 && wr_ready && words_due > 0 && start_delay == 0 && !wr_valid) begin
        dry_slots++;
        if (engine_busy == 0) fail("no word for the PPI inside a line");
      end
      if (wr_valid && wr_ready) begin
        if (wr_kind == 2'd0 && !wr_data[36]) begin
          words_due = (6 * width + 7) / 8;
          start_delay = 16;
        end else if (wr_kind == 2'd1 && words_due > 0) begin
          words_due--;
        end
        if (expected.size() == 0) begin
          fail($sformatf("unexpected entry kind %0d data %016h", wr_kind, wr_data));
        end else begin
          entry_t m;
          m = expected.pop_front();
          if (m.kind != wr_kind || m.data != wr_data) begin
            fail($sformatf("entry %0d: kind %0d data %016h, expected kind %0d data %016h",
                           received, wr_kind, wr_data, m.kind, m.data));
          end
        end
        received++;
      end
    end
  end

  // RUN
  initial begin
    int limit;
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("sink=%d", sink_mode));
    void'($value$plusargs("busy=%d", engine_busy));
    void'($value$plusargs("min_rate=%f", min_rate));
    $display("width %0d, sink mode %0d, engine busy %0d%%", width, sink_mode, engine_busy);

    add_command(0, 0, 1, 1, 0, 0);
    add_command(0, 1, 7, 1, 0, 0);
    add_command(1, 0, 1, 0, 0, 0);
    add_command(0, 0, 1, 0, 1, 0);
    add_command(2, 1, 7, 0, 0, 0);
    add_command(0, 2, 3, 1, 1, 0);
    reset_before = commands.size();
    add_command(0, 0, 2, 0, 0, 1);
    add_command(1, 1, 8, 0, 0, 1);
    add_command(2, 0, 2, 0, 0, 1);
    add_command(0, 0, 3, 1, 0, 0);
    add_command(1, 1, 9, 1, 1, 0);
    foreach (lines[i]) engine0_taken.push_back(0);

    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (3) @(posedge clk);
    core_run = 1'b1;

    // Drain the first part, then a ppi reset between lines
    limit = 0;
    while (next_command < reset_before && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    while (!(stitch_idle && colour_idle) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    @(posedge clk);
    ppi_reset_seen <= 1'b1;
    @(posedge clk);
    ppi_reset_seen <= 1'b0;
    reset_before = -1;

    while (expected.size() != 0 && limit < 400000) begin
      @(posedge clk);
      limit++;
    end
    repeat (50) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d entries missing", expected.size()));
    if (!stitch_idle || !colour_idle) fail("not idle at the end");
    if (engine_line[0] != lines.size() || engine_line[1] != lines.size()) fail("engine pixels left over");
    if (sink_mode == 2 && stalled_cycles[0] + stalled_cycles[1] == 0) fail("engines were never held back");
    $display("%0d entries checked, smallest lead %0d pixels, engine stalls %0d and %0d cycles",
             received, min_lead, stalled_cycles[0], stalled_cycles[1]);
    if (sink_mode == 0 && engine_busy == 0) $display("slowest line output %0.3f pixels a cycle", slowest);
    if (slowest < min_rate) fail($sformatf("slowest line output %0.3f pixels a cycle, under %0.3f", slowest, min_rate));
    if (sink_mode == 1) $display("PPI-paced sink, %0d empty slots", dry_slots);
    if (errors == 0) begin
      $display("PASS tb_stitch");
    end else begin
      $display("FAIL tb_stitch: %0d errors", errors);
    end
    $finish;
  end

endmodule
