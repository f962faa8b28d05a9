// Fragment sequences through reasm_ctrl, reasm_buffer, media_clock and row_sched.
module tb_reasm;

  localparam int PERIOD = 1000;                  // line period in ns, one ns a cycle here
  int CHUNK = 100;
  int FRAG = 32;
  int NFRAG = 4;
  int SLOT_WORDS = 7;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic core_run = 1'b0;
  logic core_drain = 1'b0;
  logic ppi_reset_seen = 1'b0;
  logic [31:0] ptp = 32'd0;
  logic [31:0] ptp_skip = 32'd0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    ptp <= ptp + 32'd1 + ptp_skip;
  end

  // CONFIGURATION
  logic [11:0] cfg_rows = 12'd4;
  logic [2:0]  cfg_slice_height = 3'd1;
  logic [5:0]  cfg_slot_count = 6'd32;

  // RX FIFO
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [1:0]   rd_kind;
  logic [127:0] rd_data;
  logic         rd_abort = 1'b0;

  // UNIT SIGNALS
  logic         write_valid;
  logic         write_ready;
  logic [9:0]   write_addr;
  logic [127:0] write_data;
  logic [1:0]   read_req = 2'b00;
  logic [1:0][9:0] read_addr;
  logic [1:0]   read_grant;
  logic [1:0]   read_valid;
  logic [1:0][127:0] read_data;
  logic [1:0]   free_valid = 2'b00;
  logic [1:0][4:0] free_slot;
  logic         mc_valid;
  logic         mc_ready;
  logic [2:0]   mc_kind;
  logic [1:0]   mc_stream;
  logic [31:0]  mc_time;
  logic [3:0]   mc_due;
  logic         mc_busy;
  logic         row_valid;
  logic         row_ready;
  logic [1:0]   row_kind;
  logic [1:0]   row_stream;
  logic [15:0]  row_frame;
  logic [11:0]  row_row;
  logic [7:0][4:0] row_slots;
  logic [1:0]   job_valid;
  logic [1:0]   job_ready = 2'b00;
  logic [1:0][4:0] job_slot;
  logic [1:0]   job_above;
  logic [1:0]   job_skip;
  logic         cmd_valid;
  logic         cmd_ready = 1'b1;
  logic [1:0]   cmd_kind;
  logic [1:0]   cmd_stream;
  logic [15:0]  cmd_frame;
  logic         cmd_first;
  logic         cmd_last;
  logic         ctrl_idle;
  logic         sched_idle;
  logic [3:0]   stream_synced;
  logic [3:0]   stream_locked;
  logic [9:0]   evt;                             // late, window, duplicate, no slot, malformed,
                                                 // incomplete, resync, lock lost, row decoded

  reasm_ctrl u_ctrl (
    .clk              (clk),
    .rst              (rst),
    .core_run         (core_run),
    .core_drain       (core_drain),
    .cfg_rows         (cfg_rows),
    .cfg_slice_height (cfg_slice_height),
    .cfg_chunk_bytes  (13'(CHUNK)),
    .cfg_frag_bytes   (13'(FRAG)),
    .cfg_slot_words   (9'(SLOT_WORDS)),
    .cfg_slot_count   (cfg_slot_count),
    .cfg_ptp_time     (ptp),
    .idle             (ctrl_idle),
    .evt_late         (evt[0]),
    .evt_window       (evt[1]),
    .evt_duplicate    (evt[2]),
    .evt_no_slot      (evt[3]),
    .evt_malformed    (evt[4]),
    .evt_incomplete   (evt[5]),
    .evt_resync       (evt[6]),
    .stream_synced    (stream_synced),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_kind          (rd_kind),
    .rd_data          (rd_data),
    .rd_abort         (rd_abort),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .mc_valid         (mc_valid),
    .mc_ready         (mc_ready),
    .mc_kind          (mc_kind),
    .mc_stream        (mc_stream),
    .mc_time          (mc_time),
    .mc_due           (mc_due),
    .mc_busy          (mc_busy),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_kind         (row_kind),
    .row_stream       (row_stream),
    .row_frame        (row_frame),
    .row_row          (row_row),
    .row_slots        (row_slots)
  );

  media_clock u_clock (
    .clk             (clk),
    .rst             (rst),
    .core_run        (core_run),
    .core_drain      (core_drain),
    .cfg_line_period (24'(PERIOD << 8)),
    .cfg_ptp_time    (ptp),
    .cmd_valid       (mc_valid),
    .cmd_ready       (mc_ready),
    .cmd_kind        (mc_kind),
    .cmd_stream      (mc_stream),
    .cmd_time        (mc_time),
    .due             (mc_due),
    .busy            (mc_busy),
    .stream_locked   (stream_locked),
    .evt_lock_lost   (evt[7])
  );

  reasm_buffer u_buffer (
    .clk         (clk),
    .rst         (rst),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_req    (read_req),
    .read_addr   (read_addr),
    .read_grant  (read_grant),
    .read_valid  (read_valid),
    .read_data   (read_data)
  );

  row_sched u_sched (
    .clk              (clk),
    .rst              (rst),
    .core_run         (core_run),
    .core_drain       (core_drain),
    .ppi_reset_seen   (ppi_reset_seen),
    .cfg_rows         (cfg_rows),
    .cfg_slice_height (cfg_slice_height),
    .idle             (sched_idle),
    .evt_row_decoded  (evt[8]),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_kind         (row_kind),
    .row_stream       (row_stream),
    .row_frame        (row_frame),
    .row_row          (row_row),
    .row_slots        (row_slots),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_slot         (job_slot),
    .job_above        (job_above),
    .job_skip         (job_skip),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_stream       (cmd_stream),
    .cmd_frame        (cmd_frame),
    .cmd_first        (cmd_first),
    .cmd_last         (cmd_last)
  );

  assign evt[9] = 1'b0;

  // CHECK STATE
  int errors = 0;
  bit lanes_hold = 1'b0;
  int released_rows = 0;
  int filled_rows = 0;
  int missing_rows = 0;                          // filled rows that held no fragment
  int count [9];
  string cmd_log [$];
  string chunk_log [2][$];

  task automatic fail(string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  always @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      if (evt[i]) begin
        count[i] = count[i] + 1;
      end
    end
    if (row_valid && row_ready && row_kind == 2'd0) begin
      released_rows = released_rows + 1;
    end
    if (row_valid && row_ready && row_kind == 2'd1) begin
      filled_rows = filled_rows + 1;
    end
    if (u_ctrl.state == u_ctrl.S_DUE_DECIDE && !u_ctrl.due_seen) begin
      missing_rows = missing_rows + 1;
    end
    if (cmd_valid && cmd_ready) begin
      string text;
      text = (cmd_kind == 2'd0) ? "line" : ((cmd_kind == 2'd1) ? "fill" : "close");
      text = {text, $sformatf(" s%0d f%0d", cmd_stream, cmd_frame)};
      if (cmd_first) text = {text, " first"};
      if (cmd_last) text = {text, " last"};
      cmd_log.push_back(text);
    end
  end

  // CHUNK CONTENTS
  function automatic logic [127:0] pattern(int s, int f, int r, int l, int c, int w);
    logic [127:0] value;
    logic [63:0] mix;
    mix = 64'(((s * 7 + f) * 4099 + r * 131 + l * 17 + c) * 2654435761 + w * 40503);
    value = {mix, 23'd0, 2'(s), 16'(f), 12'(r), 2'(l), 1'(c), 8'(w)};
    if (16 * w + 16 > CHUNK) begin
      value = value & ((128'd1 << (8 * (CHUNK - 16 * w))) - 128'd1);
    end
    return value;
  endfunction

  // RX WORDS
  task automatic rx_word(logic [1:0] kind, logic [127:0] data);
    @(negedge clk);
    rd_valid = 1'b1;
    rd_kind = kind;
    rd_data = data;
    while (!rd_ready) @(negedge clk);
    @(posedge clk);
    @(negedge clk);
    rd_valid = 1'b0;
  endtask

  function automatic logic [127:0] header(int s, int f, int r, int l, int c, int offset, int words, int rem, int t);
    return {39'd0, 32'(t), 4'(rem), 9'(words), 10'(offset), 2'(c), 2'(l), 12'(r), 16'(f), 2'(s)};
  endfunction

  function automatic int row_time(int f, int r);
    return 20000 + (f * 4 + r) * PERIOD;
  endfunction

  // One fragment: index i of chunk (s, f, r, l, c). end_kind 2 is good, 3 bad, 0 an abort after one word.
  task automatic fragment(int s, int f, int r, int l, int c, int i, int end_kind = 2, int t = -1, int flip = 0,
                          int hold = 0);
    int first;
    int words;
    int rem;
    first = i * FRAG / 16;
    words = (i == NFRAG - 1) ? SLOT_WORDS - first : FRAG / 16;
    rem = (i == NFRAG - 1) ? CHUNK % 16 : 0;
    if (t < 0) begin
      t = row_time(f, r);
    end
    rx_word(2'd0, header(s, f, r, l, c, first, words, rem, t));
    for (int w = first; w < first + words; w++) begin
      rx_word(2'd1, flip != 0 ? ~pattern(s, f, r, l, c, w) : pattern(s, f, r, l, c, w));
      if (end_kind == 0) begin
        @(negedge clk);
        rd_abort = 1'b1;
        @(negedge clk);
        rd_abort = 1'b0;
        return;
      end
      if (hold > 0) begin
        wait_until(hold);
        hold = 0;
      end
    end
    rx_word(2'(end_kind), 128'd0);
  endtask

  task automatic whole_row(int s, int f, int r, int skip_line = -1, int skip_index = -1, int t = -1);
    for (int l = 0; l < int'(cfg_slice_height); l++) begin
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < NFRAG; i++) begin
          if (!(l == skip_line && i == skip_index && c == 0)) begin
            fragment(s, f, r, l, c, i, 2, t);
          end
        end
      end
    end
  endtask

  task automatic wait_until(int t);
    while (int'(ptp) < t) @(posedge clk);
  endtask

  // DEMULTIPLEXER STAND-IN
  // Each job reads its slot back, checks it against the pattern named by its first word, and frees it.
  int           lane_state [2];                  // 0 idle, 1 request, 2 wait for data, 3 free
  int           lane_slot [2];
  int           lane_word [2];
  logic         lane_above [2];
  logic         lane_skip [2];
  int           lane_key [2][5];

  initial begin
    lane_state = '{0, 0};
  end

  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      free_valid[e] <= 1'b0;
      case (lane_state[e])
        0: begin
          if (job_valid[e] && job_ready[e]) begin
            job_ready[e] <= 1'b0;
            lane_slot[e] = int'(job_slot[e]);
            lane_above[e] = job_above[e];
            lane_skip[e] = job_skip[e];
            lane_word[e] = 0;
            lane_state[e] = job_skip[e] ? 3 : 1;
            if (!job_skip[e]) begin
              read_req[e] <= 1'b1;
              read_addr[e] <= 10'(lane_slot[e] * SLOT_WORDS);
            end
          end else if (job_valid[e] && !lanes_hold) begin
            job_ready[e] <= 1'b1;
          end
        end
        1: begin
          if (read_grant[e]) begin
            read_req[e] <= 1'b0;
            lane_state[e] = 2;
          end
        end
        2: begin
          if (read_valid[e]) begin
            check_word(e, read_data[e]);
            lane_word[e] = lane_word[e] + 1;
            if (lane_word[e] == SLOT_WORDS) begin
              lane_state[e] = 3;
            end else begin
              read_req[e] <= 1'b1;
              read_addr[e] <= 10'(lane_slot[e] * SLOT_WORDS + lane_word[e]);
              lane_state[e] = 1;
            end
          end
        end
        default: begin
          free_valid[e] <= 1'b1;
          free_slot[e] <= 5'(lane_slot[e]);
          lane_state[e] = 0;
        end
      endcase
    end
  end

  task automatic check_word(int e, logic [127:0] word);
    int w;
    w = lane_word[e];
    if (w == 0) begin
      lane_key[e] = '{int'(word[40:39]), int'(word[38:23]), int'(word[22:11]), int'(word[10:9]), int'(word[8])};
      chunk_log[e].push_back($sformatf("s%0d f%0d r%0d l%0d", lane_key[e][0], lane_key[e][1], lane_key[e][2],
                                       lane_key[e][3]));
      if (lane_key[e][4] != e) fail($sformatf("lane %0d got slice %0d", e, lane_key[e][4]));
      if (lane_above[e] != (lane_key[e][3] != 0)) begin
        fail($sformatf("lane %0d line %0d: line_above %0d", e, lane_key[e][3], lane_above[e]));
      end
    end
    if (word !== pattern(lane_key[e][0], lane_key[e][1], lane_key[e][2], lane_key[e][3], lane_key[e][4], w)) begin
      fail($sformatf("slot %0d word %0d: %h, expected %h", lane_slot[e], w, word,
                     pattern(lane_key[e][0], lane_key[e][1], lane_key[e][2], lane_key[e][3], lane_key[e][4], w)));
    end
  endtask

  // PHASE CHECKS
  int base [9];

  task automatic mark();
    base = count;
    cmd_log.delete();
    chunk_log[0].delete();
    chunk_log[1].delete();
  endtask

  task automatic expect_counts(string phase, int late, int window, int duplicate, int no_slot, int malformed,
                               int incomplete, int resync, int decoded);
    int want [9];
    string names [9] = '{"late", "window", "duplicate", "no_slot", "malformed", "incomplete", "resync", "lock_lost", "row_decoded"};
    want = '{late, window, duplicate, no_slot, malformed, incomplete, resync, -1, decoded};
    for (int i = 0; i < 9; i++) begin
      if (want[i] >= 0 && count[i] - base[i] != want[i]) begin
        fail($sformatf("%s: %0d %s events, expected %0d", phase, count[i] - base[i], names[i], want[i]));
      end
    end
  endtask

  task automatic expect_cmds(string phase, string want [$]);
    if (cmd_log.size() != want.size()) begin
      fail($sformatf("%s: %0d line commands, expected %0d", phase, cmd_log.size(), want.size()));
    end
    for (int i = 0; i < cmd_log.size() && i < want.size(); i++) begin
      if (cmd_log[i] != want[i]) begin
        fail($sformatf("%s: command %0d is '%s', expected '%s'", phase, i, cmd_log[i], want[i]));
      end
    end
  endtask

  task automatic expect_slots_free(string phase);
    for (int i = 0; i < 32; i++) begin
      if (u_ctrl.slot_state[i] != 2'd0) begin
        fail($sformatf("%s: slot %0d in state %0d", phase, i, u_ctrl.slot_state[i]));
      end
    end
  endtask

  task automatic restart(int streams_rows, int height, int slots);
    @(negedge clk);
    core_run = 1'b0;
    cfg_rows = 12'(streams_rows);
    cfg_slice_height = 3'(height);
    cfg_slot_count = 6'(slots);
    repeat (2) @(negedge clk);
    core_run = 1'b1;
    repeat (40) @(negedge clk);
  endtask

  task automatic drain(string phase);
    @(negedge clk);
    core_drain = 1'b1;
    for (int n = 0; n < 5000 && !(ctrl_idle && sched_idle); n++) @(negedge clk);
    if (!(ctrl_idle && sched_idle)) fail($sformatf("%s: drain did not reach idle", phase));
    expect_slots_free(phase);
    core_drain = 1'b0;
  endtask

  initial begin
    int start;
    string case_file;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    if ($value$plusargs("case=%s", case_file)) begin
      play_case(case_file);
    end else begin
      directed();
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  // PROTOCOL CASES
  function automatic int field(string line, string key);
    string token;
    token = {key, "="};
    for (int i = 0; i + token.len() <= line.len(); i++) begin
      if (line.substr(i, i + token.len() - 1) == token) begin
        int value;
        value = 0;
        for (int j = i + token.len(); j < line.len() && line[j] >= "0" && line[j] <= "9"; j++) begin
          value = value * 10 + int'(line[j] - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  task automatic check_field(string line, string key, int value);
    int want;
    want = field(line, key);
    if (want >= 0 && want != value) begin
      fail($sformatf("%s: %s is %0d, expected %0d", line, key, value, want));
    end
  endtask

  task automatic play_case(string path);
    int fd;
    string text;
    string lines [$];
    string steps [$];
    int repeat_from;
    int repeat_count;
    int f;
    int r;
    int l;
    int c;
    int i;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s not found", path));
      return;
    end
    while ($fgets(text, fd)) begin
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == " ")) begin
        text = text.substr(0, text.len() - 2);
      end
      if (text.len() > 0 && text[0] != "#") begin
        lines.push_back(text);
      end
    end
    $fclose(fd);

    // unroll the repeats
    repeat_from = -1;
    foreach (lines[n]) begin
      if (lines[n].substr(0, 5) == "repeat") begin
        void'($sscanf(lines[n], "repeat %d", repeat_count));
        repeat_from = steps.size();
      end else if (lines[n] == "end repeat") begin
        int length;
        length = steps.size() - repeat_from;
        for (int k = 1; k < repeat_count; k++) begin
          for (int m = 0; m < length; m++) begin
            steps.push_back(steps[repeat_from + m]);
          end
        end
      end else begin
        steps.push_back(lines[n]);
      end
    end

    lanes_hold = 1'b1;
    foreach (steps[n]) begin
      string line;
      line = steps[n];
      if (line.substr(0, 5) == "config") begin
        CHUNK = field(line, "CHUNK_BYTES");
        FRAG = field(line, "FRAG_BYTES");
        NFRAG = (CHUNK + FRAG - 1) / FRAG;
        SLOT_WORDS = (CHUNK + 15) / 16;
        restart(field(line, "ROWS"), field(line, "SLICE_HEIGHT"), 32);
        mark();
        released_rows = 0;
        filled_rows = 0;
        missing_rows = 0;
      end else if (line.substr(0, 5) == "header") begin
        int first;
        int words;
        f = field(line, "frame");
        r = field(line, "row");
        l = field(line, "line");
        c = field(line, "slice");
        i = field(line, "index");
        first = i * FRAG / 16;
        words = (i == NFRAG - 1) ? SLOT_WORDS - first : FRAG / 16;
        rx_word(2'd0, header(0, f, r, l, c, first, words, (i == NFRAG - 1) ? CHUNK % 16 : 0, int'(ptp) + 50000));
      end else if (line == "word") begin
        int first;
        int words;
        first = i * FRAG / 16;
        words = (i == NFRAG - 1) ? SLOT_WORDS - first : FRAG / 16;
        for (int w = first; w < first + words; w++) begin
          rx_word(2'd1, pattern(0, f, r, l, c, w));
        end
      end else if (line == "end good" || line == "end bad") begin
        rx_word((line == "end good") ? 2'd2 : 2'd3, 128'd0);
        repeat (20) @(negedge clk);
      end else if (line == "abort") begin
        @(negedge clk);
        rd_abort = 1'b1;
        @(negedge clk);
        rd_abort = 1'b0;
        repeat (20) @(negedge clk);
      end else if (line == "due") begin
        @(negedge clk);
        ptp_skip = u_clock.due_time[0][39:8] - ptp;
        @(negedge clk);
        ptp_skip = 32'd0;
        repeat (40) @(negedge clk);
      end else if (line == "read") begin
        lanes_hold = 1'b0;
        repeat (300) @(negedge clk);
        lanes_hold = 1'b1;
      end else if (line == "disable") begin
        lanes_hold = 1'b0;
        drain(line);
      end else if (line.substr(0, 5) == "expect") begin
        int free_slots;
        free_slots = 0;
        for (int s = 0; s < 32; s++) begin
          if (u_ctrl.slot_state[s] == 2'd0) begin
            free_slots++;
          end
        end
        check_field(line, "late", count[0] - base[0]);
        check_field(line, "out_of_window", count[1] - base[1]);
        check_field(line, "duplicate", count[2] - base[2]);
        check_field(line, "no_slot", count[3] - base[3]);
        // A missing row is counted as incomplete too, so the counter holds both.
        check_field(line, "incomplete", count[5] - base[5] - missing_rows);
        check_field(line, "missing", missing_rows);
        if (count[5] - base[5] != filled_rows) begin
          fail($sformatf("%s: %0d incomplete events for %0d filled rows", path, count[5] - base[5], filled_rows));
        end
        check_field(line, "released", released_rows);
        check_field(line, "filled", filled_rows);
        check_field(line, "free_slots", free_slots);
        check_field(line, "synced", int'(stream_synced[0]));
      end else begin
        fail($sformatf("%s: unknown case line '%s'", path, line));
      end
    end
    $display("case %s: %0d lines played", path, steps.size());
  endtask

  task automatic directed();
    int start;
    restart(4, 1, 32);
    if (!rd_ready) fail("rx words held off after the settle time");

    // IN ORDER, DUPLICATE, LATE, OUT OF WINDOW, MALFORMED
    mark();
    wait_until(row_time(0, 0) - 1500);
    whole_row(0, 0, 0);
    whole_row(0, 0, 1);
    fragment(0, 0, 1, 0, 1, 2);
    fragment(0, 0, 3, 0, 0, 0);
    rx_word(2'd0, header(0, 0, 1, 0, 0, 1, 2, 0, row_time(0, 1)));
    rx_word(2'd2, 128'd0);
    rx_word(2'd0, header(0, 0, 1, 0, 0, 0, 1, 0, row_time(0, 1)));
    rx_word(2'd2, 128'd0);
    rx_word(2'd0, header(0, 0, 9, 0, 0, 0, 2, 0, row_time(0, 1)));
    rx_word(2'd2, 128'd0);
    wait_until(row_time(0, 1) + 10);
    fragment(0, 0, 1, 0, 0, 1);
    fragment(0, 0, 0, 0, 1, 3);
    wait_until(row_time(0, 1) + 400);
    expect_counts("in order", 2, 1, 1, 0, 3, 0, 0, 2);
    expect_cmds("in order", '{"line s0 f0 first", "line s0 f0"});
    if (chunk_log[0].size() != 2 || chunk_log[0][0] != "s0 f0 r0 l0" || chunk_log[0][1] != "s0 f0 r1 l0") begin
      fail("in order: lane 0 did not read rows 0 and 1");
    end

    // OUT OF ORDER, BAD END, ABORT MID-FRAGMENT
    mark();
    for (int i = NFRAG - 1; i >= 0; i--) begin
      fragment(0, 0, 3, 0, 1, i);
      fragment(0, 0, 2, 0, 0, i);
    end
    fragment(0, 0, 2, 0, 1, 1, 3, -1, 1);
    fragment(0, 0, 3, 0, 0, 2, 0, -1, 1);
    repeat (10) @(negedge clk);
    for (int i = 0; i < 32; i++) begin
      if (u_ctrl.slot_state[i] != 2'd0 && u_ctrl.slot_row[i] == 12'd3 && u_ctrl.slot_chunk[i] == 3'd0) begin
        fail("the aborted fragment kept its slot");
      end
    end
    fragment(0, 0, 2, 0, 1, 0);
    fragment(0, 0, 2, 0, 1, 3);
    fragment(0, 0, 2, 0, 1, 2);
    fragment(0, 0, 2, 0, 1, 1);
    fragment(0, 0, 3, 0, 0, 3);
    fragment(0, 0, 3, 0, 0, 0);
    fragment(0, 0, 3, 0, 0, 1);
    fragment(0, 0, 3, 0, 0, 2);
    wait_until(row_time(0, 3) + 400);
    expect_counts("out of order", 0, 0, 0, 0, 0, 0, 0, 2);
    expect_cmds("out of order", '{"line s0 f0", "line s0 f0 last"});

    // LOST FRAGMENT, RESENT AFTER RELEASE
    mark();
    whole_row(0, 1, 0, 0, 2);
    whole_row(0, 1, 1);
    // the missing fragment starts before its row is due and ends after it
    wait_until(row_time(1, 0) - 40);
    fragment(0, 1, 0, 0, 0, 2, 2, -1, 0, row_time(1, 0) + 20);
    fragment(0, 1, 0, 0, 0, 2);
    wait_until(row_time(1, 1) + 400);
    expect_counts("lost", 2, 0, 0, 0, 0, 1, 0, 1);
    expect_cmds("lost", '{"fill s0 f1 first", "line s0 f1"});
    if (stream_locked[0] != 1'b1) fail("lost: stream not locked after six rows");

    // MISSING ROWS
    mark();
    wait_until(row_time(1, 3) + 400);
    expect_counts("missing", 0, 0, 0, 0, 0, 2, 1, 0);
    expect_cmds("missing", '{"fill s0 f1", "fill s0 f1 last"});
    if (stream_synced[0] != 1'b0) fail("missing: stream still synchronized");
    expect_slots_free("missing");

    // RESYNC AND CAMERA RESTART
    mark();
    whole_row(0, 2, 1);
    wait_until(row_time(2, 3) - 1500);
    whole_row(0, 3, 0);
    whole_row(0, 3, 1);
    wait_until(row_time(3, 1) + 10);
    whole_row(0, 3, 2);
    wait_until(row_time(3, 2) + 10);
    // frame numbers restart at 0 with the gPTP timeline going on
    for (int r = 0; r < 4; r++) begin
      whole_row(0, 0, r, -1, -1);
    end
    wait_until(row_time(3, 3) + 1500);
    expect_counts("restart", 16, 24, 0, 0, 0, 0, 1, 3);
    expect_cmds("restart", '{"line s0 f3 first", "line s0 f3", "line s0 f3", "close s0 f3"});
    if (stream_synced[0] != 1'b0) fail("restart: stream still synchronized");

    // DRAIN
    mark();
    whole_row(0, 4, 0, -1, -1, int'(ptp) + 3000);
    drain("drain");
    expect_cmds("drain", '{});
    if (stream_synced != 4'd0) fail("drain: a stream is still synchronized");

    // NO SLOT, TWO STREAMS OF TWO LINES
    restart(4, 2, 7);
    mark();
    wait_until(ptp + 100);
    start = int'(ptp) + 2000;
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < NFRAG; i++) begin
          fragment(1, 5, 0, l, c, i, 2, start);
          fragment(0, 8, 0, l, c, i, 2, start);
        end
      end
    end
    wait_until(ptp + 2200);
    expect_counts("two streams", 0, 0, 0, 4, 0, 1, 0, 1);
    expect_cmds("two streams", '{"fill s0 f8 first", "fill s0 f8", "line s1 f5 first", "line s1 f5"});
    drain("second drain");
    expect_cmds("second drain", '{"fill s0 f8 first", "fill s0 f8", "line s1 f5 first", "line s1 f5",
                                  "close s0 f8", "close s1 f5"});
  endtask

  initial begin
    #4000000;
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
