// Puts the two slices of a line in picture order through the stitch memory.
module line_stitch #(
  parameter int LEAD_WORDS = 43   // slice 0 words written before a line start goes out
) (
  input  logic              clk,
  input  logic              rst,

  // CORE CONTROL
  input  logic              core_run,
  input  logic [10:0]       cfg_slice_width,
  input  logic              ppi_reset_seen,
  output logic              idle,

  // LINE COMMANDS
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [1:0]        cmd_kind,
  input  logic [1:0]        cmd_stream,
  input  logic [15:0]       cmd_frame,
  input  logic              cmd_first,
  input  logic              cmd_last,

  // ENGINE PIXELS
  input  logic [1:0]        pix_valid,
  output logic [1:0]        pix_ready,
  input  logic [1:0][25:0]  pix_data,
  input  logic [1:0]        pix_last,

  // TO THE COLOUR CONVERSION
  output logic              out_valid,
  input  logic              out_ready,
  output logic [1:0]        out_kind,     // 0 line start, 1 pixel pair, 2 close frame
  output logic [51:0]       out_data,
  output logic              out_fill,
  output logic              out_end       // last pair of the line
);

  localparam logic [1:0] KIND_LINE = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  typedef enum logic [2:0] {
    READER_IDLE,
    READER_LEAD,
    READER_MARK,
    READER_READ,
    READER_FILL,
    READER_SKIP
  } reader_state_t;

  // SLICE GEOMETRY
  logic        run_seen;
  logic        clear;
  logic [8:0]  words_now;
  logic [8:0]  slice_words;      // memory words a slice takes, the last one partly
  logic [2:0]  last_pixels;      // pixels in that last word
  logic [9:0]  width_last;
  logic [10:0] pairs_line;
  logic [15:0] line_bytes;
  logic [10:0] lead_words;

  assign words_now = 9'((11'(cfg_slice_width) + 11'd3) >> 2);

  // State clears while the core is stopped and for two cycles after
  // core_run rises, so the pointers start from the configuration just loaded.
  // The clear is registered to keep it off the handshake paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_seen <= 1'b0;
      clear <= 1'b1;
    end else begin
      run_seen <= core_run;
      clear <= !core_run || !run_seen;
    end
  end

  always_ff @(posedge clk) begin
    slice_words <= words_now;
    last_pixels <= {1'b0, cfg_slice_width[1:0] - 2'd1} + 3'd1;
    width_last <= 10'(cfg_slice_width - 11'd1);
    pairs_line <= cfg_slice_width;
    line_bytes <= 16'(cfg_slice_width) * 16'd6;
    lead_words <= (words_now < 9'(LEAD_WORDS)) ? 11'(words_now) : 11'(LEAD_WORDS);
  end

  // ENGINE WRITE BUFFERS
  logic [1:0][9:0]        pixel_index;
  logic [1:0][1:0]        held;
  logic [1:0][2:0][25:0]  gather;
  logic [1:0][10:0]       gather_ptr;
  logic [1:0]             pending;
  logic [1:0][103:0]      pending_data;
  logic [1:0][10:0]       pending_addr;
  logic [1:0][10:0]       pending_next;
  logic [1:0][10:0]       written;       // next word each engine writes
  logic [1:0]             word_done;
  logic [1:0]             slice_end;     // the next pixel ends the slice
  logic [1:0]             take_pixel;
  logic [1:0]             room;
  logic [1:0]             grant_write;
  logic [1:0][10:0]       room_distance;
  logic [10:0]            rd_ptr;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    logic [103:0] word;
    logic [10:0]  after;

    assign word_done[e] = held[e] == 2'd3 || slice_end[e];
    assign pix_ready[e] = !clear && !(pending[e] && word_done[e]);
    assign take_pixel[e] = pix_valid[e] && pix_ready[e];
    assign room_distance[e] = pending_addr[e] - rd_ptr;
    assign room[e] = room_distance[e][10:8] == 3'b000;

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        word[26*k +: 26] = (held[e] == 2'(k)) ? pix_data[e] : gather[e][k];
      end
      word[103:78] = pix_data[e];
    end

    // Engine 1 starts one slice into the memory, and each engine skips the
    // other's slice at the end of its own.
    assign after = gather_ptr[e] + 11'd1 + (slice_end[e] ? 11'(slice_words) : 11'd0);

    always_ff @(posedge clk) begin
      if (clear) begin
        pixel_index[e] <= '0;
        slice_end[e] <= 1'b0;
        held[e] <= '0;
        gather_ptr[e] <= (e == 0) ? 11'd0 : 11'(words_now);
        written[e] <= (e == 0) ? 11'd0 : 11'(words_now);
        pending[e] <= 1'b0;
      end else begin
        if (take_pixel[e]) begin
          pixel_index[e] <= slice_end[e] ? 10'd0 : pixel_index[e] + 10'd1;
          slice_end[e] <= !slice_end[e] && pixel_index[e] + 10'd1 == width_last;
          held[e] <= word_done[e] ? 2'd0 : held[e] + 2'd1;
        end
        if (take_pixel[e] && word_done[e]) begin
          gather_ptr[e] <= after;
          pending[e] <= 1'b1;
        end else if (grant_write[e]) begin
          pending[e] <= 1'b0;
        end
        if (grant_write[e]) begin
          written[e] <= pending_next[e];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_pixel[e] && !word_done[e]) begin
        gather[e][held[e]] <= pix_data[e];
      end
      if (take_pixel[e] && word_done[e]) begin
        pending_data[e] <= word;
        pending_addr[e] <= gather_ptr[e];
        pending_next[e] <= after;
      end
    end
  end

  // MEMORY ACCESS SCHEDULE
  // Pending writes go first, engine 0 before engine 1. Each engine fills a
  // word at most every fourth cycle, so reads keep at least half the cycles.
  reader_state_t state;
  logic          read_want;
  logic          grant_read;
  logic          mem_ce;
  logic          mem_we;
  logic [7:0]    mem_addr;
  logic [127:0]  mem_wdata;
  logic [127:0]  mem_rdata;

  assign grant_write[0] = pending[0] && room[0];
  assign grant_write[1] = pending[1] && room[1] && !grant_write[0];
  assign grant_read = read_want && !grant_write[0] && !grant_write[1];

  assign mem_ce = grant_write[0] || grant_write[1] || grant_read;
  assign mem_we = grant_write[0] || grant_write[1];
  assign mem_addr = grant_write[0] ? pending_addr[0][7:0] : grant_write[1] ? pending_addr[1][7:0] : rd_ptr[7:0];
  assign mem_wdata = {24'd0, grant_write[0] ? pending_data[0] : pending_data[1]};

  sram_256x128 u_stitch_ram (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // LINE READER
  logic [1:0]      line_kind;
  logic [1:0]      line_stream;
  logic [15:0]     line_frame;
  logic            line_first;
  logic            line_last;
  logic [10:0]     line_base;
  logic [9:0]      words_left;
  logic            second_slice;
  logic [8:0]      slice_left;
  logic [10:0]     pairs_left;
  logic [3:0]      drop;
  logic            dropped;
  logic            take_cmd;
  logic [1:0][10:0] fill_distance;
  logic [1:0]      written_ahead;
  logic [10:0]     lead_distance;
  logic            word_ready;
  logic            word_step;
  logic [2:0]      word_pixels;
  logic [3:0]      queue_count;
  logic [2:0]      arriving;
  logic [8:0][25:0] queue;
  logic            take_out;
  logic            pop;
  logic            line_done;

  assign cmd_ready = state == READER_IDLE && !clear;
  assign take_cmd = cmd_valid && cmd_ready;
  assign dropped = drop[cmd_stream] && !cmd_first;

  // Both distances are formed at once so the slice select comes last.
  assign fill_distance[0] = written[0] - rd_ptr;
  assign fill_distance[1] = written[1] - rd_ptr;
  assign written_ahead[0] = fill_distance[0] != 11'd0 && !fill_distance[0][10];
  assign written_ahead[1] = fill_distance[1] != 11'd0 && !fill_distance[1][10];
  assign word_ready = (second_slice ? written_ahead[1] : written_ahead[0]) && words_left != 10'd0;
  assign lead_distance = written[0] - line_base;
  assign word_pixels = (slice_left == 9'd1) ? last_pixels : 3'd4;

  assign read_want = state == READER_READ && word_ready && (5'(queue_count) + 5'(arriving)) <= 5'd5;
  assign word_step = grant_read || (state == READER_SKIP && word_ready);

  assign take_out = out_valid && out_ready;
  assign pop = take_out && (state == READER_READ || state == READER_FILL);
  assign line_done = pop && pairs_left == 11'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= READER_IDLE;
      drop <= '0;
      rd_ptr <= '0;
      words_left <= '0;
    end else begin
      if (take_cmd && cmd_first) begin
        drop[cmd_stream] <= 1'b0;
      end
      if (ppi_reset_seen) begin
        drop <= 4'hF;
      end
      if (word_step) begin
        rd_ptr <= rd_ptr + 11'd1;
        words_left <= words_left - 10'd1;
      end

      case (state)
        READER_IDLE: begin
          if (take_cmd && cmd_kind == KIND_LINE) begin
            words_left <= {slice_words, 1'b0};
            state <= dropped ? READER_SKIP : READER_LEAD;
          end else if (take_cmd && (cmd_kind == KIND_FILL || cmd_kind == KIND_CLOSE) && !dropped) begin
            state <= READER_MARK;
          end
        end
        READER_LEAD: begin
          if (ppi_reset_seen) begin
            state <= READER_SKIP;
          end else if (lead_distance >= lead_words) begin
            state <= READER_MARK;
          end
        end
        READER_MARK: begin
          if (ppi_reset_seen) begin
            state <= (line_kind == KIND_LINE) ? READER_SKIP : READER_IDLE;
          end else if (take_out) begin
            case (line_kind)
              KIND_LINE: state <= READER_READ;
              KIND_FILL: state <= READER_FILL;
              default: state <= READER_IDLE;
            endcase
          end
        end
        READER_READ: begin
          if (ppi_reset_seen) begin
            state <= READER_SKIP;
          end else if (line_done) begin
            state <= READER_IDLE;
          end
        end
        READER_FILL: begin
          if (ppi_reset_seen || line_done) begin
            state <= READER_IDLE;
          end
        end
        READER_SKIP: begin
          if (words_left == 10'd0) begin
            state <= READER_IDLE;
          end
        end
        default: begin
          state <= READER_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_cmd) begin
      line_kind <= cmd_kind;
      line_stream <= cmd_stream;
      line_frame <= cmd_frame;
      line_first <= cmd_first;
      line_last <= cmd_last;
      line_base <= rd_ptr;
      second_slice <= 1'b0;
      slice_left <= slice_words;
      pairs_left <= pairs_line;
    end else begin
      if (word_step) begin
        second_slice <= second_slice || slice_left == 9'd1;
        slice_left <= (slice_left == 9'd1) ? slice_words : slice_left - 9'd1;
      end
      if (pop) begin
        pairs_left <= pairs_left - 11'd1;
      end
    end
  end

  // PIXEL QUEUE
  // Read data is valid only in the cycle after the read, so it goes straight
  // into the queue behind the pixels left after this cycle's pair. Nine
  // places keep two pixels a cycle flowing when a slice ends on an odd count.
  logic [3:0] kept;
  logic       push;

  assign push = arriving != 3'd0 && state == READER_READ && !ppi_reset_seen;
  assign kept = queue_count - (pop ? 4'd2 : 4'd0);

  always_ff @(posedge clk) begin
    if (clear || state != READER_READ || ppi_reset_seen) begin
      queue_count <= '0;
      arriving <= '0;
    end else begin
      queue_count <= kept + (push ? 4'(arriving) : 4'd0);
      arriving <= grant_read ? word_pixels : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      logic [3:0] slot;
      slot = 4'(i) - kept;
      if (push && 4'(i) >= kept && slot < 4'd4) begin
        queue[i] <= mem_rdata[26*slot[1:0] +: 26];
      end else if (pop && i < 7) begin
        queue[i] <= queue[i + 2];
      end
    end
  end

  // OUTPUT
  always_comb begin
    out_valid = 1'b0;
    out_kind = KIND_FILL;
    out_data = {queue[1], queue[0]};
    out_fill = 1'b0;
    out_end = pairs_left == 11'd1;
    case (state)
      READER_MARK: begin
        out_valid = !ppi_reset_seen;
        if (line_kind == KIND_CLOSE) begin
          out_kind = KIND_CLOSE;
          out_data = {34'd0, line_frame, line_stream};
        end else begin
          out_kind = KIND_LINE;
          out_data = {15'd0, line_kind == KIND_FILL, line_bytes, line_last, line_first, line_frame, line_stream};
        end
        out_end = 1'b0;
      end
      READER_READ: begin
        out_valid = queue_count >= 4'd2 && !ppi_reset_seen;
      end
      READER_FILL: begin
        out_valid = !ppi_reset_seen;
        out_fill = 1'b1;
      end
      default: begin
        out_valid = 1'b0;
      end
    endcase
  end

  // IDLE FOR THE DRAIN
  logic [10:0] engine1_lag;

  assign engine1_lag = written[1] - rd_ptr;
  assign idle = state == READER_IDLE && pending == 2'b00 && held == '0 && pixel_index == '0
                && written[0] == rd_ptr && engine1_lag == 11'(slice_words);

  // CHECKS
  // Lines are counted in pixels, so pix_last only confirms the count.
  always_ff @(posedge clk) begin
    if (!clear) begin
      for (int e = 0; e < 2; e++) begin
        assert (!(take_pixel[e] && pix_last[e] != slice_end[e]))
          else $error("engine %0d: pix_last disagrees with SLICE_WIDTH", e);
      end
    end
  end

endmodule
