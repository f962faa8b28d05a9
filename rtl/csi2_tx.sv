// CSI-2 packetizer that sends the tx FIFO's lines as RGB888 packets over the PPI.
module csi2_tx (
  input  logic         clk,
  input  logic         rst,

  // CONTROL
  input  logic         enable,          // apb_clk
  input  logic         core_stopped,    // core_clk
  input  logic         core_reset,      // core reset seen on clk
  input  logic [23:0]  fill_rgb,        // static while enable is low
  output logic         stopped,
  output logic [47:0]  counters,        // frames sent, fill lines, lines sent

  // TX FIFO READ SIDE
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [1:0]   rd_kind,
  input  logic [63:0]  rd_data,
  input  logic         rd_abort,
  input  logic         rd_empty,

  // PPI
  output logic [63:0]  ppi_tx_data_hs,
  output logic [7:0]   ppi_tx_valid_hs,
  output logic [3:0]   ppi_tx_request_hs,
  output logic         ppi_tx_request_hs_clk,
  input  logic [3:0]   ppi_tx_ready_hs
);

  localparam logic [1:0] KIND_LINE = 2'd0;
  localparam logic [1:0] KIND_BYTES = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;
  localparam logic [5:0] TYPE_FS = 6'h00;
  localparam logic [5:0] TYPE_FE = 6'h01;
  localparam logic [5:0] TYPE_RGB888 = 6'h24;

  function automatic logic [7:0] header_ecc(input logic [23:0] d);
    logic [5:0] p;
    p[0] = d[0] ^ d[1] ^ d[2] ^ d[4] ^ d[5] ^ d[7] ^ d[10] ^ d[11] ^ d[13] ^ d[16] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
    p[1] = d[0] ^ d[1] ^ d[3] ^ d[4] ^ d[6] ^ d[8] ^ d[10] ^ d[12] ^ d[14] ^ d[17] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
    p[2] = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6] ^ d[9] ^ d[11] ^ d[12] ^ d[15] ^ d[18] ^ d[20] ^ d[21] ^ d[22];
    p[3] = d[1] ^ d[2] ^ d[3] ^ d[7] ^ d[8] ^ d[9] ^ d[13] ^ d[14] ^ d[15] ^ d[19] ^ d[20] ^ d[21] ^ d[23];
    p[4] = d[4] ^ d[5] ^ d[6] ^ d[7] ^ d[8] ^ d[9] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[20] ^ d[22] ^ d[23];
    p[5] = d[10] ^ d[11] ^ d[12] ^ d[13] ^ d[14] ^ d[15] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[21] ^ d[22] ^ d[23];
    return {2'b00, p};
  endfunction

  // Header bytes in transmit order: data identifier, then the 16-bit field
  // low byte first, then the ECC.
  function automatic logic [31:0] header(input logic [1:0] channel, input logic [5:0] data_type,
                                         input logic [15:0] field);
    logic [23:0] d;
    d = {field, channel, data_type};
    return {header_ecc(d), d};
  endfunction

  // Payload CRC, bits least significant first, over the first count bytes.
  function automatic logic [15:0] crc_bytes(input logic [15:0] start, input logic [63:0] data,
                                            input int count);
    logic [15:0] c;
    c = start;
    for (int i = 0; i < count; i++) begin
      c = c ^ {8'd0, data[8*i +: 8]};
      for (int b = 0; b < 8; b++) begin
        c = c[0] ? ((c >> 1) ^ 16'h8408) : (c >> 1);
      end
    end
    return c;
  endfunction

  // Packet byte i is lane i mod 4, byte i div 4 of that lane.
  function automatic logic [63:0] to_lanes(input logic [63:0] bytes);
    logic [63:0] lanes;
    for (int l = 0; l < 4; l++) begin
      lanes[16*l +: 8] = bytes[8*l +: 8];
      lanes[16*l+8 +: 8] = bytes[8*(l+4) +: 8];
    end
    return lanes;
  endfunction

  function automatic logic [7:0] to_lane_valid(input logic [7:0] mask);
    logic [7:0] valid;
    for (int l = 0; l < 4; l++) begin
      valid[2*l] = mask[l];
      valid[2*l+1] = mask[l+4];
    end
    return valid;
  endfunction

  // RUN CONTROL
  logic         enable_sync;
  logic         core_stopped_sync;
  logic         core_answered;
  logic         enable_seen;
  logic         running;
  logic         load;
  logic         quiet;
  logic         stop;
  logic [23:0]  fill_shadow;

  sync_cell u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_sync)
  );

  sync_cell u_core_stopped_sync (
    .clk (clk),
    .d   (core_stopped),
    .q   (core_stopped_sync)
  );

  assign load = !running && enable_sync && !enable_seen;
  assign quiet = running && !enable_sync && core_answered && core_stopped_sync && rd_empty;
  assign stopped = !running;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_seen <= 1'b0;
      core_answered <= 1'b0;
      running <= 1'b0;
    end else begin
      enable_seen <= enable_sync;
      // The core has answered this session's enable once its stopped flag has been seen low, or its reset,
      // since the load. Until then the stopped flag may still be the one that the core left at the previous stop.
      if (!core_stopped_sync || core_reset) begin
        core_answered <= 1'b1;
      end else if (load) begin
        core_answered <= 1'b0;
      end
      if (load) begin
        running <= 1'b1;
      end else if (stop) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fill_shadow <= fill_rgb;
    end
  end

  assign ppi_tx_request_hs_clk = running;

  // WORD QUEUE TO THE PPI
  logic         push;
  logic [63:0]  push_data;
  logic [7:0]   push_mask;
  logic         push_last;
  logic         space;
  logic [1:0]   queue_count;
  logic         queue_write;
  logic         queue_read;
  logic [1:0][63:0] queue_data;
  logic [1:0][7:0]  queue_mask;
  logic [1:0]   queue_last;
  logic         pop;

  assign space = queue_count != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + (push ? 2'd1 : 2'd0) - (pop ? 2'd1 : 2'd0);
      if (push) begin
        queue_write <= !queue_write;
      end
      if (pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_write] <= push_data;
      queue_mask[queue_write] <= push_mask;
      queue_last[queue_write] <= push_last;
    end
  end

  // PPI OUTPUT
  // ppi_tx_ready_hs only selects between two values prepared from registers.
  logic         ready_all;
  logic         requesting;
  logic         word_last;
  logic         rearmed;
  logic         start;
  logic [63:0]  head_data;
  logic [7:0]   head_valid;
  logic [63:0]  data_held;
  logic [63:0]  data_taken;
  logic [7:0]   valid_held;
  logic [7:0]   valid_taken;
  logic         last_held;
  logic         last_taken;

  assign ready_all = &ppi_tx_ready_hs;
  assign head_data = to_lanes(queue_data[queue_read]);
  assign head_valid = to_lane_valid(queue_mask[queue_read]);
  assign start = !requesting && rearmed && queue_count != 2'd0;
  assign pop = start || (requesting && ready_all && !word_last);

  assign data_held = start ? head_data : ppi_tx_data_hs;
  assign valid_held = start ? head_valid : ppi_tx_valid_hs;
  assign last_held = start ? queue_last[queue_read] : word_last;
  assign data_taken = !requesting ? data_held : word_last ? 64'd0 : head_data;
  assign valid_taken = !requesting ? valid_held : word_last ? 8'd0 : head_valid;
  assign last_taken = !requesting ? last_held : queue_last[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      ppi_tx_data_hs <= '0;
      ppi_tx_valid_hs <= '0;
      word_last <= 1'b0;
    end else begin
      ppi_tx_data_hs <= ready_all ? data_taken : data_held;
      ppi_tx_valid_hs <= ready_all ? valid_taken : valid_held;
      word_last <= ready_all ? last_taken : last_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      requesting <= 1'b0;
      ppi_tx_request_hs <= '0;
      rearmed <= 1'b0;
    end else begin
      if (requesting && ready_all && word_last) begin
        requesting <= 1'b0;
        ppi_tx_request_hs <= '0;
      end else if (start) begin
        requesting <= 1'b1;
        ppi_tx_request_hs <= '1;
      end
      if (start) begin
        rearmed <= 1'b0;
      end else if (!requesting && ppi_tx_ready_hs == 4'd0) begin
        rearmed <= 1'b1;
      end
    end
  end

  // CHANNEL STATE AND PACKET SEQUENCE
  typedef enum logic {
    SEQ_IDLE,
    SEQ_LINE
  } seq_state_t;

  seq_state_t        state;
  logic [3:0]        open;
  logic [3:0][15:0]  frame_number;
  logic [3:0]        close_pending;
  logic [1:0]        close_channel;
  logic              close_now;

  logic [1:0]        marker_stream;
  logic [15:0]       marker_frame;
  logic              marker_first;
  logic              marker_last;
  logic [15:0]       marker_bytes;
  logic              marker_fill;
  logic              marker_take;

  logic [1:0]        line_stream;
  logic              line_last;
  logic              line_fill;
  logic              line_end;
  logic [15:0]       remain;
  logic              fetching;
  logic              padding;
  logic [1:0]        phase;
  logic [63:0]       word;
  logic              word_ok;
  logic [3:0]        word_bytes;
  logic              word_final;
  logic [31:0]       hold;
  logic              tail;
  logic [15:0]       crc;

  assign marker_stream = rd_data[1:0];
  assign marker_frame = rd_data[17:2];
  assign marker_first = rd_data[18];
  assign marker_last = rd_data[19];
  assign marker_bytes = rd_data[35:20];
  assign marker_fill = rd_data[36];

  always_comb begin
    close_channel = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (close_pending[c]) begin
        close_channel = 2'(c);
      end
    end
  end

  // Sequencer decisions between packets
  logic idle_close;
  logic idle_line;
  logic idle_reopen;
  logic idle_drop;
  logic idle_fe;

  assign close_now = running && state == SEQ_IDLE && close_pending != 4'd0;
  assign idle_close = close_now && open[close_channel];
  assign idle_reopen = running && state == SEQ_IDLE && !close_now && rd_valid
                       && rd_kind == KIND_LINE && marker_first && open[marker_stream];
  assign idle_line = running && state == SEQ_IDLE && !close_now && rd_valid
                     && rd_kind == KIND_LINE && !idle_reopen;
  assign idle_drop = running && state == SEQ_IDLE && !close_now && rd_valid && rd_kind != KIND_LINE;
  assign idle_fe = idle_drop && rd_kind == KIND_CLOSE && open[marker_stream];
  assign marker_take = (idle_line && space) || (idle_drop && (space || !idle_fe));

  // Payload fetch
  logic         use_pad;
  logic         fetch;
  logic         emit_word;
  logic         emit_tail;
  logic [63:0]  source;
  logic [63:0]  pad_word;
  logic [3:0]   fetch_bytes;
  logic         fetch_final;
  logic [15:0]  crc_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case ((32'(phase) + i) % 3)
        0: pad_word[8*i +: 8] = fill_shadow[7:0];
        1: pad_word[8*i +: 8] = fill_shadow[15:8];
        default: pad_word[8*i +: 8] = fill_shadow[23:16];
      endcase
    end
  end

  // After a core reset the rest of the line comes from the fill colour. A
  // marker in place of payload means the line was cut, so it is padded too.
  assign use_pad = padding || rd_abort || (rd_valid && rd_kind != KIND_BYTES);
  assign source = use_pad ? pad_word : rd_data;
  assign emit_tail = state == SEQ_LINE && tail && space;
  assign emit_word = state == SEQ_LINE && !tail && word_ok && space;
  assign fetch = state == SEQ_LINE && fetching && (!word_ok || emit_word) && (use_pad || rd_valid);
  assign fetch_bytes = (remain >= 16'd8) ? 4'd8 : remain[3:0];
  assign fetch_final = remain <= 16'd8;
  assign rd_ready = marker_take || (fetch && !use_pad);

  always_comb begin
    case (fetch_bytes)
      4'd2: crc_next = crc_bytes(crc, source, 2);
      4'd4: crc_next = crc_bytes(crc, source, 4);
      4'd6: crc_next = crc_bytes(crc, source, 6);
      default: crc_next = crc_bytes(crc, source, 8);
    endcase
  end

  assign line_end = (emit_word && word_final && word_bytes == 4'd2) || emit_tail;

  // Words pushed to the queue
  always_comb begin
    push = 1'b0;
    push_data = {word[31:0], hold};
    push_mask = 8'hFF;
    push_last = 1'b0;
    if (idle_close) begin
      push = space;
      push_data = {32'd0, header(close_channel, TYPE_FE, frame_number[close_channel])};
      push_mask = 8'h0F;
      push_last = 1'b1;
    end else if (idle_reopen) begin
      push = space;
      push_data = {32'd0, header(marker_stream, TYPE_FE, frame_number[marker_stream])};
      push_mask = 8'h0F;
      push_last = 1'b1;
    end else if (idle_line && !open[marker_stream]) begin
      push = space;
      push_data = {32'd0, header(marker_stream, TYPE_FS, marker_frame)};
      push_mask = 8'h0F;
      push_last = 1'b1;
    end else if (idle_fe) begin
      push = space;
      push_data = {32'd0, header(marker_stream, TYPE_FE, frame_number[marker_stream])};
      push_mask = 8'h0F;
      push_last = 1'b1;
    end else if (emit_tail) begin
      push = 1'b1;
      push_last = 1'b1;
      case (word_bytes)
        4'd4: begin
          push_data = {48'd0, crc};
          push_mask = 8'h03;
        end
        4'd6: begin
          push_data = {32'd0, crc, hold[15:0]};
          push_mask = 8'h0F;
        end
        default: begin
          push_data = {16'd0, crc, hold};
          push_mask = 8'h3F;
        end
      endcase
    end else if (emit_word) begin
      push = 1'b1;
      if (word_final && word_bytes == 4'd2) begin
        push_data = {crc, word[15:0], hold};
        push_last = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      state <= SEQ_IDLE;
      open <= '0;
      close_pending <= '0;
      fetching <= 1'b0;
      word_ok <= 1'b0;
      tail <= 1'b0;
      padding <= 1'b0;
    end else begin
      // FE on every open channel after a core reset or before stopping
      if (rd_abort || (quiet && state == SEQ_IDLE)) begin
        close_pending <= close_pending | open;
      end

      if (close_now) begin
        if (!open[close_channel] || space) begin
          close_pending[close_channel] <= 1'b0;
          open[close_channel] <= 1'b0;
        end
      end else if (idle_reopen && space) begin
        open[marker_stream] <= 1'b0;
      end else if (idle_line && space) begin
        open[marker_stream] <= 1'b1;
        state <= SEQ_LINE;
        fetching <= 1'b1;
        word_ok <= 1'b0;
        tail <= 1'b0;
        padding <= 1'b0;
      end else if (idle_fe && space) begin
        open[marker_stream] <= 1'b0;
      end

      if (state == SEQ_LINE) begin
        if (fetching && use_pad) begin
          padding <= 1'b1;
        end
        if (fetch) begin
          word_ok <= 1'b1;
          fetching <= !fetch_final;
        end else if (emit_word) begin
          word_ok <= 1'b0;
        end
        if (emit_word && word_final && word_bytes != 4'd2) begin
          tail <= 1'b1;
        end
        if (emit_tail) begin
          tail <= 1'b0;
        end
        if (line_end) begin
          state <= SEQ_IDLE;
          if (line_last) begin
            close_pending[line_stream] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idle_line && space) begin
      if (!open[marker_stream]) begin
        frame_number[marker_stream] <= marker_frame;
      end
      line_stream <= marker_stream;
      line_last <= marker_last;
      line_fill <= marker_fill;
      remain <= marker_bytes;
      hold <= header(marker_stream, TYPE_RGB888, marker_bytes);
      crc <= 16'hFFFF;
      phase <= 2'd0;
    end else begin
      if (fetch) begin
        word <= source;
        word_bytes <= fetch_bytes;
        word_final <= fetch_final;
        remain <= remain - 16'd8;
        crc <= crc_next;
        phase <= (phase == 2'd0) ? 2'd2 : phase - 2'd1;
      end
      if (emit_word) begin
        hold <= word[63:32];
      end
    end
  end

  assign stop = quiet && state == SEQ_IDLE && open == 4'd0 && close_pending == 4'd0
                && queue_count == 2'd0 && !requesting;

  // COUNTERS
  logic [15:0] lines_sent;
  logic [15:0] fill_lines;
  logic [15:0] frames_sent;
  logic        fe_pushed;

  assign fe_pushed = push && (idle_close || idle_reopen || idle_fe);

  always_ff @(posedge clk) begin
    if (rst || load) begin
      lines_sent <= '0;
      fill_lines <= '0;
      frames_sent <= '0;
    end else begin
      if (line_end && lines_sent != 16'hFFFF) begin
        lines_sent <= lines_sent + 16'd1;
      end
      if (line_end && line_fill && fill_lines != 16'hFFFF) begin
        fill_lines <= fill_lines + 16'd1;
      end
      if (fe_pushed && frames_sent != 16'hFFFF) begin
        frames_sent <= frames_sent + 16'd1;
      end
    end
  end

  assign counters = {frames_sent, fill_lines, lines_sent};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(requesting && ready_all && !word_last && queue_count == 2'd0))
        else $error("PPI ran dry inside a packet");
    end
  end

endmodule
