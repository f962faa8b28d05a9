// Testbench that replays coded lines into the slice engine through a model of the demultiplexer.
module tb_slice_engine;

  localparam int FIFO_DEPTH = 4;
  localparam int MAX_LINES = 64;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_GROUPS = 1 << 14;
  localparam int MAX_PIXELS = 3 * MAX_GROUPS;
  localparam int PATIENCE = 20000;
  localparam int GAP = 200;                 // idle cycles before every fourth line
  localparam int GAP_CLOSED_MIN = 90;       // percent of a gap with the engine's clock stopped

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    rst = 1'b1;
    forever #1 clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic [8:0]       cfg_groups;
  logic [7:0]       cfg_rc_target;
  logic             line_valid;
  logic             line_ready;
  logic             line_above;
  logic [2:0]       mw_valid;
  logic [2:0]       mw_ready;
  logic [2:0][63:0] mw_data;
  logic             group_valid;
  logic [5:0]       group_bits_y;
  logic [5:0]       group_bits_co;
  logic [5:0]       group_bits_cg;
  logic             parse_done;
  logic             pix_valid;
  logic             pix_ready;
  logic [25:0]      pix_data;
  logic             pix_last;
  logic             idle;
  logic             clock_request;
  logic             engine_clk;

  // The engine runs on its own gated clock, as in the block, and an ungated copy beside it must give
  // the same outputs in every cycle.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_request),
    .test_enable (1'b0),
    .gated_clk   (engine_clk)
  );

  slice_engine dut (
    .clk           (engine_clk),
    .rst           (rst),
    .cfg_groups    (cfg_groups),
    .cfg_rc_target (cfg_rc_target),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_above    (line_above),
    .mw_valid      (mw_valid),
    .mw_ready      (mw_ready),
    .mw_data       (mw_data),
    .group_valid   (group_valid),
    .group_bits_y  (group_bits_y),
    .group_bits_co (group_bits_co),
    .group_bits_cg (group_bits_cg),
    .parse_done    (parse_done),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_last      (pix_last),
    .idle          (idle),
    .clock_request (clock_request)
  );

  // UNGATED COPY
  logic             free_line_ready;
  logic [2:0]       free_mw_ready;
  logic             free_group_valid;
  logic [5:0]       free_group_bits_y;
  logic [5:0]       free_group_bits_co;
  logic [5:0]       free_group_bits_cg;
  logic             free_parse_done;
  logic             free_pix_valid;
  logic [25:0]      free_pix_data;
  logic             free_pix_last;
  logic             free_idle;
  logic             free_clock_request;

  slice_engine free_running (
    .clk           (clk),
    .rst           (rst),
    .cfg_groups    (cfg_groups),
    .cfg_rc_target (cfg_rc_target),
    .line_valid    (line_valid),
    .line_ready    (free_line_ready),
    .line_above    (line_above),
    .mw_valid      (mw_valid),
    .mw_ready      (free_mw_ready),
    .mw_data       (mw_data),
    .group_valid   (free_group_valid),
    .group_bits_y  (free_group_bits_y),
    .group_bits_co (free_group_bits_co),
    .group_bits_cg (free_group_bits_cg),
    .parse_done    (free_parse_done),
    .pix_valid     (free_pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (free_pix_data),
    .pix_last      (free_pix_last),
    .idle          (free_idle),
    .clock_request (free_clock_request)
  );

  // VECTORS
  int          line_count;
  int          line_above_held [MAX_LINES];
  int          line_groups [MAX_LINES];
  int          line_target [MAX_LINES];
  int          line_word_base [MAX_LINES];
  int          line_word_count [MAX_LINES];
  int          line_group_base [MAX_LINES];
  logic [63:0] words [MAX_WORDS];
  int          sizes [MAX_GROUPS][3];
  logic [25:0] pixels [MAX_PIXELS];

  initial begin : load
    string path;
    string comment;
    int    file;
    int    above;
    int    groups;
    int    target;
    int    count;
    int    word_total;
    int    group_total;
    int    status;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    status = $fgets(comment, file);
    line_count = 0;
    word_total = 0;
    group_total = 0;
    forever begin
      status = $fscanf(file, "%h %h %h %h", above, groups, target, count);
      if (status != 4) begin
        $fatal(1, "bad line header in %s", path);
      end
      if (groups == 0) begin
        break;
      end
      line_above_held[line_count] = above;
      line_groups[line_count] = groups;
      line_target[line_count] = target;
      line_word_base[line_count] = word_total;
      line_word_count[line_count] = count;
      line_group_base[line_count] = group_total;
      for (int i = 0; i < count; i++) begin
        status = $fscanf(file, "%h", words[word_total]);
        word_total++;
      end
      for (int g = 0; g < groups; g++) begin
        status = $fscanf(file, "%h %h %h", sizes[group_total + g][0], sizes[group_total + g][1], sizes[group_total + g][2]);
      end
      for (int p = 0; p < 3 * groups; p++) begin
        status = $fscanf(file, "%h", pixels[3 * group_total + p]);
        if (status != 1) begin
          $fatal(1, "short pixel list in %s", path);
        end
      end
      group_total += groups;
      line_count++;
    end
    $fclose(file);
    $display("loaded %0d lines, %0d groups, %0d muxwords", line_count, group_total, word_total);
  end

  // RANDOM STALLS
  logic [31:0] seed = 32'h1234_5678;

  function automatic int draw(int range);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % 32'(range));
  endfunction

  // TESTBENCH STATE
  int          cycle;
  int          idle_cycles;
  int          line_index;                // next line to start
  int          demux_line;                // line the demultiplexer serves, -1 if none
  int          check_line;                // line whose pixels are checked
  int          check_pixel;
  int          stall;                     // 0 none, 1 some, 2 heavy
  int          errors [MAX_LINES];
  int          line_start_cycle [MAX_LINES];
  logic        finished;

  // gate
  int          closed_cycles;
  int          gap_left;
  int          gap_line;                  // line whose gap has been held
  int          gap_cycles;
  int          gap_closed;
  int          differences;
  int          idle_requests;             // idle with no line offered, yet the request high

  // demultiplexer model
  logic [63:0] fifo [3][FIFO_DEPTH];
  int          fifo_count [3];
  int          pushed [3];
  int          prefix [MAX_GROUPS + 1][3];  // bits of reported groups 0 to n - 1
  int          reports;
  int          step_group;
  int          step_stream;
  int          next_word;
  logic        have_word;
  int          word_stream;

  function automatic void find_next_word();
    int line;
    int done;
    line = demux_line;
    while (!have_word && step_group < line_groups[line]) begin
      if (step_group >= 2 && reports < step_group - 1) begin
        break;
      end
      done = (step_group >= 1) ? prefix[step_group - 1][step_stream] : 0;
      if (pushed[step_stream] - done < 128) begin
        have_word = 1'b1;
        word_stream = step_stream;
        pushed[step_stream] += 64;
      end else if (step_stream == 2) begin
        step_stream = 0;
        step_group++;
      end else begin
        step_stream++;
      end
    end
  endfunction

  initial begin
    cfg_groups = '0;
    cfg_rc_target = '0;
    line_valid = 1'b0;
    line_above = 1'b0;
    mw_valid = '0;
    mw_data = '0;
    pix_ready = 1'b0;
    cycle = 0;
    idle_cycles = 0;
    line_index = 0;
    demux_line = -1;
    check_line = 0;
    check_pixel = 0;
    stall = 0;
    finished = 1'b0;
    closed_cycles = 0;
    gap_left = 0;
    gap_line = 0;
    gap_cycles = 0;
    gap_closed = 0;
    differences = 0;
    idle_requests = 0;
    for (int k = 0; k < 3; k++) begin
      fifo_count[k] = 0;
    end
    for (int i = 0; i < MAX_LINES; i++) begin
      errors[i] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      logic progress;
      progress = 1'b0;
      cycle++;

      // muxwords taken by the engine
      for (int k = 0; k < 3; k++) begin
        if (mw_valid[k] && mw_ready[k]) begin
          for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
            fifo[k][i] = fifo[k][i + 1];
          end
          fifo_count[k]--;
          progress = 1'b1;
        end
      end

      // group reports
      if (group_valid) begin
        int g;
        if (demux_line < 0) begin
          $error("group report with no line in progress");
        end else begin
          g = line_group_base[demux_line] + reports;
          if (reports >= line_groups[demux_line]) begin
            $error("line %0d: more group reports than groups", demux_line);
            errors[demux_line]++;
          end else if (group_bits_y != sizes[g][0] || group_bits_co != sizes[g][1] || group_bits_cg != sizes[g][2]) begin
            $error("line %0d group %0d: sizes %0d %0d %0d, expected %0d %0d %0d", demux_line, reports,
                   group_bits_y, group_bits_co, group_bits_cg, sizes[g][0], sizes[g][1], sizes[g][2]);
            errors[demux_line]++;
          end
          prefix[reports + 1][0] = prefix[reports][0] + int'(group_bits_y);
          prefix[reports + 1][1] = prefix[reports][1] + int'(group_bits_co);
          prefix[reports + 1][2] = prefix[reports][2] + int'(group_bits_cg);
          reports++;
          progress = 1'b1;
        end
      end

      // end of parse: the rest of the balance queues is dropped
      if (parse_done) begin
        if (demux_line < 0) begin
          $error("parse_done with no line in progress");
        end else begin
          if (reports != line_groups[demux_line]) begin
            $error("line %0d: parse_done after %0d of %0d groups", demux_line, reports, line_groups[demux_line]);
            errors[demux_line]++;
          end
          for (int k = 0; k < 3; k++) begin
            fifo_count[k] = 0;
          end
          demux_line = -1;
          progress = 1'b1;
        end
      end

      // muxwords pushed by the request model
      if (demux_line >= 0) begin
        find_next_word();
        if (have_word && fifo_count[word_stream] < FIFO_DEPTH && draw(4) >= stall) begin
          if (next_word >= line_word_base[demux_line] + line_word_count[demux_line]) begin
            $error("line %0d: the request model asks for more muxwords than the chunk has", demux_line);
            errors[demux_line]++;
          end
          fifo[word_stream][fifo_count[word_stream]] = words[next_word];
          fifo_count[word_stream]++;
          next_word++;
          have_word = 1'b0;
        end
      end

      // pixels
      if (pix_valid && pix_ready) begin
        int index;
        logic last;
        if (check_line >= line_count) begin
          $error("pixel after the last line");
        end else begin
          index = 3 * line_group_base[check_line] + check_pixel;
          last = check_pixel == 3 * line_groups[check_line] - 1;
          if (pix_data !== pixels[index] || pix_last !== last) begin
            if (errors[check_line] < 5) begin
              $error("line %0d pixel %0d: %07h last %0d, expected %07h last %0d", check_line, check_pixel,
                     pix_data, pix_last, pixels[index], last);
            end
            errors[check_line]++;
          end
          if (last) begin
            $display("line %0d: %0d pixels in %0d cycles, stall level %0d", check_line, check_pixel + 1,
                     cycle - line_start_cycle[check_line], check_line % 3);
            check_line++;
            check_pixel = 0;
          end else begin
            check_pixel++;
          end
        end
        progress = 1'b1;
      end

      // line start
      if (line_valid && line_ready) begin
        demux_line = line_index;
        for (int k = 0; k < 3; k++) begin
          pushed[k] = 0;
          prefix[0][k] = 0;
        end
        reports = 0;
        step_group = 0;
        step_stream = 0;
        next_word = line_word_base[line_index];
        have_word = 1'b0;
        stall = line_index % 3;
        line_start_cycle[line_index] = cycle;
        line_index++;
        progress = 1'b1;
      end

      // gated and ungated copies
      if (line_ready !== free_line_ready || mw_ready !== free_mw_ready || group_valid !== free_group_valid
          || parse_done !== free_parse_done || pix_valid !== free_pix_valid || idle !== free_idle
          || clock_request !== free_clock_request
          || (group_valid && {group_bits_y, group_bits_co, group_bits_cg}
                             !== {free_group_bits_y, free_group_bits_co, free_group_bits_cg})
          || (pix_valid && {pix_last, pix_data} !== {free_pix_last, free_pix_data})) begin
        if (differences < 5) begin
          $error("cycle %0d: the gated engine's outputs differ from the ungated copy's", cycle);
        end
        differences++;
      end

      // gate share, over the run and in the idle gaps
      if (!clock_request) begin
        closed_cycles++;
      end
      // An idle engine that is offered no line has nothing in flight, so idle would serve as the
      // request too. The request's further terms are kept for the proof of the gate.
      if (idle && !line_valid && clock_request) begin
        idle_requests++;
      end
      if (gap_left > 0) begin
        gap_cycles++;
        if (!clock_request) begin
          gap_closed++;
        end
        gap_left--;
        progress = 1'b1;
      end else if (line_index > 0 && line_index % 4 == 0 && gap_line != line_index && check_line == line_index
                   && !line_valid) begin
        gap_left = GAP;
        gap_line = line_index;
      end

      // watchdog
      if (progress) begin
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end
      if (idle_cycles > PATIENCE) begin
        $error("no progress for %0d cycles at line %0d", PATIENCE, check_line);
        finished = 1'b1;
      end
      if (check_line == line_count && line_count > 0 && idle) begin
        finished = 1'b1;
      end

      // drive the inputs for the next cycle
      for (int k = 0; k < 3; k++) begin
        mw_valid[k] <= fifo_count[k] > 0 && draw(4) >= stall;
        mw_data[k] <= fifo[k][0];
      end
      pix_ready <= draw(4) >= stall;
      if (line_valid && line_ready) begin
        line_valid <= 1'b0;
      end else if (!line_valid && demux_line < 0 && line_index < line_count && line_ready && draw(3) == 0
                   && gap_left == 0 && (line_index % 4 != 0 || gap_line == line_index || line_index == 0)) begin
        line_valid <= 1'b1;
        line_above <= line_above_held[line_index] != 0;
        cfg_groups <= 9'(line_groups[line_index]);
        cfg_rc_target <= 8'(line_target[line_index]);
      end
    end
  end

  // SUMMARY
  always @(posedge clk) begin
    if (finished) begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int i = 0; i < line_count; i++) begin
        if (errors[i] == 0 && i < check_line) begin
          passed++;
        end else begin
          failed++;
        end
      end
      $display("%0d cycles for %0d lines", cycle, line_count);
      $display("engine clock stopped in %0d of %0d cycles (%0.1f%%), in the idle gaps %0d of %0d (%0.1f%%)",
               closed_cycles, cycle, 100.0 * closed_cycles / cycle, gap_closed, gap_cycles,
               gap_cycles == 0 ? 0.0 : 100.0 * gap_closed / gap_cycles);
      if (gap_cycles == 0 || 100 * gap_closed < GAP_CLOSED_MIN * gap_cycles) begin
        $error("engine clock stopped in too few cycles of the idle gaps");
        failed++;
      end
      if (idle_requests != 0) begin
        $error("%0d cycles idle with no line offered and the clock request high", idle_requests);
        failed++;
      end
      if (differences != 0) begin
        $error("%0d cycles with the gated engine's outputs unlike the ungated copy's", differences);
        failed++;
      end
      $display("slice_engine: %0d passed, %0d failed", passed, failed);
      if (failed != 0) begin
        $fatal(1, "slice engine unit test failed");
      end
      $finish;
    end
  end

endmodule
