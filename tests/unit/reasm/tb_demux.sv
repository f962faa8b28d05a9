// Request-model test of the demultiplexer against generated vectors.
module tb_demux;

  localparam int MAX_LINES = 8;
  localparam int MAX_WORDS = 256;
  localparam int MAX_GROUPS = 341;
  localparam int MAX_MW = 1100;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic core_run = 1'b0;
  logic [8:0] cfg_slot_words;
  logic [8:0] cfg_groups;

  always #1 clk = !clk;

  // DUT SIGNALS
  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [9:0]       write_addr;
  logic [127:0]     write_data;
  logic [1:0]       read_req;
  logic [1:0][9:0]  read_addr;
  logic [1:0]       read_grant;
  logic [1:0]       read_valid;
  logic [1:0][127:0] read_data;
  logic [1:0]       job_valid = 2'b00;
  logic [1:0]       job_ready;
  logic [1:0][4:0]  job_slot;
  logic [1:0]       job_above;
  logic [1:0]       job_skip = 2'b00;
  logic [1:0]       free_valid;
  logic [1:0][4:0]  free_slot;
  logic [1:0][2:0]  mw_valid;
  logic [1:0][2:0]  mw_ready;
  logic [1:0][2:0][63:0] mw_data;
  logic [1:0]       line_valid;
  logic [1:0]       line_ready = 2'b00;
  logic [1:0]       line_above;
  logic [1:0]       group_valid = 2'b00;
  logic [1:0][5:0]  group_bits_y;
  logic [1:0][5:0]  group_bits_co;
  logic [1:0][5:0]  group_bits_cg;
  logic [1:0]       parse_done = 2'b00;
  logic             idle;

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

  substream_demux u_demux (
    .clk            (clk),
    .rst            (rst),
    .core_run       (core_run),
    .cfg_slot_words (cfg_slot_words),
    .cfg_groups     (cfg_groups),
    .idle           (idle),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_slot       (job_slot),
    .job_above      (job_above),
    .job_skip       (job_skip),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .read_req       (read_req),
    .read_addr      (read_addr),
    .read_grant     (read_grant),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .mw_valid       (mw_valid),
    .mw_ready       (mw_ready),
    .mw_data        (mw_data),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_above     (line_above),
    .group_valid    (group_valid),
    .group_bits_y   (group_bits_y),
    .group_bits_co  (group_bits_co),
    .group_bits_cg  (group_bits_cg),
    .parse_done     (parse_done)
  );

  // VECTORS
  logic [127:0] chunk_word [MAX_LINES][MAX_WORDS];
  int           size [MAX_LINES][MAX_GROUPS][3];
  logic [63:0]  expect_mw [MAX_LINES][3][MAX_MW];
  int           expect_n [MAX_LINES][3];
  int           lines;
  int           groups;
  int           slot_words;
  int           chunk_bytes;
  bit           writes_on;
  bit           stall_on;

  // CHECK STATE
  int           errors = 0;
  int           cur_line [2];
  int           popped [2][3];
  int           frees_seen [2];
  int           stall_total;
  int           stall_worst;
  bit           writer_run;
  bit [1:0]     engine_busy;
  bit           above_seen [2];

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // MUXWORD CHECK
  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 3; k++) begin
        if (mw_valid[e][k] && mw_ready[e][k]) begin
          if (!engine_busy[e]) begin
            fail($sformatf("engine %0d substream %0d: muxword outside a line", e, k));
          end else if (popped[e][k] >= expect_n[cur_line[e]][k]) begin
            fail($sformatf("engine %0d line %0d substream %0d: muxword %0d beyond the model", e, cur_line[e], k, popped[e][k]));
          end else if (mw_data[e][k] !== expect_mw[cur_line[e]][k][popped[e][k]]) begin
            fail($sformatf("engine %0d line %0d substream %0d muxword %0d: %h, model %h", e, cur_line[e], k,
                           popped[e][k], mw_data[e][k], expect_mw[cur_line[e]][k][popped[e][k]]));
          end
          popped[e][k] = popped[e][k] + 1;
        end
      end
      if (free_valid[e]) begin
        if (int'(free_slot[e]) != cur_line[e] && int'(free_slot[e]) != cur_line[e] + 2) begin
          fail($sformatf("engine %0d: slot %0d freed during line %0d", e, free_slot[e], cur_line[e]));
        end
        frees_seen[e] = frees_seen[e] + 1;
      end
    end
  end

  always @(negedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 3; k++) begin
        mw_ready[e][k] <= engine_busy[e] && (stall_on ? ($urandom_range(0, 3) != 0) : 1'b1);
      end
    end
  end

  // ENGINE MODEL
  // A group is reported once its bits have arrived, at most one group every three cycles.
  task automatic run_engine(int e);
    int need [3];
    int gap;
    int line_index;
    for (int n = 0; 2 * n + e < lines; n++) begin
      line_index = 2 * n + e;
      while (!line_valid[e]) @(posedge clk);
      cur_line[e] = line_index;
      popped[e] = '{0, 0, 0};
      if (line_above[e] !== above_seen[e]) begin
        fail($sformatf("engine %0d line %0d: line_above %0d", e, line_index, line_above[e]));
      end
      line_ready[e] <= 1'b1;
      @(posedge clk);
      line_ready[e] <= 1'b0;
      engine_busy[e] = 1'b1;
      need = '{0, 0, 0};
      gap = 0;
      for (int g = 0; g < groups; g++) begin
        int waited;
        for (int k = 0; k < 3; k++) begin
          need[k] += size[line_index][g][k];
        end
        waited = 0;
        while (gap < 2 || 64 * popped[e][0] < need[0] || 64 * popped[e][1] < need[1] || 64 * popped[e][2] < need[2]) begin
          @(posedge clk);
          gap++;
          if (gap > 2) begin
            waited++;
          end
          if (waited > 2000) begin
            fail($sformatf("engine %0d line %0d: group %0d starved", e, line_index, g));
            return;
          end
        end
        if (g >= 2) begin
          stall_total += waited;
          if (waited > stall_worst) begin
            stall_worst = waited;
          end
        end
        group_valid[e] <= 1'b1;
        group_bits_y[e] <= 6'(size[line_index][g][0]);
        group_bits_co[e] <= 6'(size[line_index][g][1]);
        group_bits_cg[e] <= 6'(size[line_index][g][2]);
        @(posedge clk);
        group_valid[e] <= 1'b0;
        gap = 0;
      end

      // every decision taken: the slot is free and the FIFOs hold the rest
      while (frees_seen[e] <= n) @(posedge clk);
      while (mw_valid[e] != 3'b000) @(posedge clk);
      repeat (2) @(posedge clk);
      for (int k = 0; k < 3; k++) begin
        if (popped[e][k] != expect_n[line_index][k]) begin
          fail($sformatf("engine %0d line %0d substream %0d: %0d muxwords, model %0d", e, line_index, k,
                         popped[e][k], expect_n[line_index][k]));
        end
      end
      engine_busy[e] = 1'b0;
      parse_done[e] <= 1'b1;
      @(posedge clk);
      parse_done[e] <= 1'b0;
    end
  endtask

  task automatic run_jobs(int e);
    for (int n = 0; 2 * n + e < lines; n++) begin
      @(negedge clk);
      job_valid[e] = 1'b1;
      job_slot[e] = 5'(2 * n + e);
      job_above[e] = 1'(n % 2);
      while (!job_ready[e]) @(negedge clk);
      @(posedge clk);
      above_seen[e] = 1'(n % 2);
      @(negedge clk);
      job_valid[e] = 1'b0;
    end
  endtask

  // BUFFER WRITES
  // Ready is sampled at the falling edge, so the write is taken at the next rising edge.
  task automatic write_word(logic [9:0] addr, logic [127:0] data);
    @(negedge clk);
    write_valid = 1'b1;
    write_addr = addr;
    write_data = data;
    while (!write_ready) @(negedge clk);
    @(posedge clk);
    @(negedge clk);
    write_valid = 1'b0;
  endtask

  // INTERFERING WRITER
  task automatic run_writer();
    int slots;
    slots = 1024 / slot_words;
    if (slots > 32) slots = 32;
    while (writer_run) begin
      if (writes_on && slots > lines) begin
        write_word(10'(lines * slot_words + $urandom_range(0, (slots - lines) * slot_words - 1)), {4{$urandom()}});
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic load_chunks();
    for (int l = 0; l < lines; l++) begin
      for (int w = 0; w < slot_words; w++) begin
        write_word(10'(l * slot_words + w), chunk_word[l][w]);
      end
    end
  endtask

  initial begin
    int fd;
    int tests;
    int start;
    string word;
    string header;
    fd = $fopen("demux_vectors.txt", "r");
    if (fd == 0) begin
      $display("ERROR: demux_vectors.txt not found");
      $fatal(1);
    end
    void'($fgets(header, fd));
    void'($fscanf(fd, "%s %d", word, tests));
    mw_ready = '1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int t = 0; t < tests; t++) begin
      int wr;
      int st;
      void'($fscanf(fd, "%s %d %d %d %d %d %d", word, slot_words, groups, chunk_bytes, lines, wr, st));
      writes_on = wr != 0;
      stall_on = st != 0;
      for (int l = 0; l < lines; l++) begin
        void'($fscanf(fd, "%s", word));
        for (int w = 0; w < slot_words; w++) begin
          void'($fscanf(fd, "%h", chunk_word[l][w]));
        end
        for (int g = 0; g < groups; g++) begin
          void'($fscanf(fd, "%d %d %d", size[l][g][0], size[l][g][1], size[l][g][2]));
        end
        for (int k = 0; k < 3; k++) begin
          void'($fscanf(fd, "%d", expect_n[l][k]));
          for (int j = 0; j < expect_n[l][k]; j++) begin
            void'($fscanf(fd, "%h", expect_mw[l][k][j]));
          end
        end
      end

      // restart the demultiplexer with this configuration
      core_run <= 1'b0;
      cfg_slot_words <= 9'(slot_words);
      cfg_groups <= 9'(groups);
      @(posedge clk);
      core_run <= 1'b1;
      @(posedge clk);
      load_chunks();

      frees_seen = '{0, 0};
      stall_total = 0;
      stall_worst = 0;
      writer_run = 1'b1;
      start = $time;
      fork
        run_writer();
        begin
          fork
            run_jobs(0);
            run_jobs(1);
            run_engine(0);
            run_engine(1);
          join
          writer_run = 1'b0;
        end
      join
      repeat (4) @(posedge clk);
      if (!idle) begin
        fail("demultiplexer not idle after the test");
      end
      $display("test %0d: %0d lines of %0d groups, %0d cycles, %0d stall cycles after group 1 (worst %0d)",
               t, lines, groups, ($time - start) / 2, stall_total, stall_worst);
      if (groups >= 40 && stall_total > lines * 4) begin
        fail($sformatf("test %0d: the engines waited %0d cycles for muxwords", t, stall_total));
      end
    end
    $fclose(fd);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
