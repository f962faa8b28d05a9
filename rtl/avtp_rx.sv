// IEEE 1722 listener that forwards fragments of the enabled streams.
module avtp_rx #(
  parameter int ROOM_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 fifo_reset,     // core reset seen on clk

  // AXI4-STREAM FROM THE MAC
  input  logic [63:0]          axis_tdata,
  input  logic [7:0]           axis_tkeep,
  input  logic                 axis_tvalid,
  input  logic                 axis_tlast,
  input  logic                 axis_tuser,

  // CONFIGURATION
  input  logic                 enable,         // apb_clk
  input  logic [3:0]           stream_enable,  // static while enable is low
  input  logic [255:0]         stream_id,      // entry n in bits 64n+63:64n

  // RX FIFO WRITE SIDE
  output logic                 wr_valid,
  output logic [1:0]           wr_kind,
  output logic [127:0]         wr_data,
  input  logic [ROOM_BITS-1:0] wr_room,

  // STATUS
  output logic                 stopped,
  output logic [63:0]          counters,       // seq gaps, errors, ignored, fragments
  output logic                 evt_error
);

  localparam logic [1:0] KIND_HEADER  = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_GOOD    = 2'd2;
  localparam logic [1:0] KIND_BAD     = 2'd3;

  // Header and payload offsets once a VLAN tag has been taken out
  localparam int PAYLOAD_START = 46;

  function automatic logic [7:0] lane(input logic [63:0] beat, input int index);
    return beat[8*index +: 8];
  endfunction

  // PIN REGISTERS
  logic [63:0] pin_data;
  logic [7:0]  pin_keep;
  logic        pin_valid;
  logic        pin_last;
  logic        pin_user;
  logic [3:0]  pin_count;

  always_ff @(posedge clk) begin
    pin_data <= axis_tdata;
    pin_keep <= axis_tkeep;
    pin_last <= axis_tlast;
    pin_user <= axis_tuser;
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= axis_tvalid;
    end
  end

  always_comb begin
    pin_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (pin_keep[i]) begin
        pin_count = 4'(i + 1);
      end
    end
  end

  // VLAN REMOVAL
  // A tagged frame is moved down by four bytes from byte 12 on, so the
  // parser below sees every field at its untagged position. Each beat waits
  // in the hold register for the low half of the beat after it.
  logic [1:0]  raw_position;     // of the next beat: 0, 1, or 2 for later
  logic [63:0] hold_data;
  logic [3:0]  hold_count;
  logic        hold_last;
  logic        hold_user;
  logic [1:0]  hold_position;
  logic        hold_pending;
  logic        frame_vlan;

  logic        vlan_tag;
  logic        vlan_here;
  logic        emit_direct;
  logic        emit_joined;
  logic        emit_tail;
  logic        joined_ends;

  logic        norm_valid;
  logic [63:0] norm_data;
  logic [3:0]  norm_count;
  logic        norm_last;
  logic        norm_user;

  assign vlan_tag = hold_position == 2'd1 && !hold_last
                 && lane(hold_data, 4) == 8'h81 && lane(hold_data, 5) == 8'h00;
  assign vlan_here = (hold_position == 2'd1) ? vlan_tag : frame_vlan;
  assign emit_direct = hold_pending && (hold_position == 2'd0 || !vlan_here);
  assign emit_joined = hold_pending && hold_position != 2'd0 && vlan_here && !hold_last && pin_valid;
  assign emit_tail = hold_pending && hold_position == 2'd2 && vlan_here && hold_last;
  assign joined_ends = emit_joined && pin_last && pin_count <= 4'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_position <= 2'd0;
      hold_pending <= 1'b0;
      frame_vlan <= 1'b0;
    end else begin
      if (pin_valid) begin
        if (pin_last) begin
          raw_position <= 2'd0;
        end else if (raw_position != 2'd2) begin
          raw_position <= raw_position + 2'd1;
        end
        hold_pending <= !joined_ends;
      end else if (emit_direct || emit_tail) begin
        hold_pending <= 1'b0;
      end
      if (hold_pending && hold_position == 2'd1) begin
        frame_vlan <= vlan_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      hold_data <= pin_data;
      hold_count <= pin_count;
      hold_last <= pin_last;
      hold_user <= pin_user;
      hold_position <= raw_position;
    end
  end

  assign norm_valid = emit_direct || emit_joined || emit_tail;

  always_comb begin
    if (emit_joined) begin
      norm_data[63:32] = pin_data[31:0];
      norm_data[31:0] = (hold_position == 2'd1) ? hold_data[31:0] : hold_data[63:32];
      norm_count = joined_ends ? pin_count + 4'd4 : 4'd8;
      norm_last = joined_ends;
      norm_user = pin_user;
    end else if (emit_tail) begin
      norm_data = {32'd0, hold_data[63:32]};
      norm_count = hold_count - 4'd4;
      norm_last = 1'b1;
      norm_user = hold_user;
    end else begin
      norm_data = hold_data;
      norm_count = hold_count;
      norm_last = hold_last;
      norm_user = hold_user;
    end
  end

  // RUN CONTROL
  logic         enable_sync;
  logic         enable_seen;
  logic         running;
  logic         load;
  logic         accepting;
  logic [3:0]   shadow_enable;
  logic [255:0] shadow_id;
  logic         frame_active;
  logic         tail_busy;

  sync_cell u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_sync)
  );

  assign load = stopped && enable_sync && !enable_seen;
  assign accepting = running && enable_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_seen <= 1'b0;
      running <= 1'b0;
      stopped <= 1'b1;
    end else begin
      enable_seen <= enable_sync;
      if (load) begin
        running <= 1'b1;
        stopped <= 1'b0;
      end else if (running && !enable_sync && !frame_active && !tail_busy && !wr_valid) begin
        running <= 1'b0;
        stopped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_enable <= '0;
      shadow_id <= '0;
    end else if (load) begin
      shadow_enable <= stream_enable;
      shadow_id <= stream_id;
    end
  end

  // FRAME PARSE
  logic [9:0]   beat;            // of the beat in norm_data
  logic         take;
  logic         ident_bad;
  logic         ours;
  logic         ours_now;
  logic         identified;
  logic [47:0]  id_head;
  logic [63:0]  id_frame;
  logic         id_match;
  logic [1:0]   id_stream;
  logic [1:0]   stream;
  logic [7:0]   sequence_number;
  logic [31:0]  timestamp;
  logic [15:0]  frame_number;
  logic [15:0]  data_length;
  logic [15:0]  position;
  logic [9:0]   offset;
  logic         take_now;
  logic [12:0]  payload_bytes;
  logic         length_bad;
  logic [8:0]   words;
  logic [3:0]   remainder;
  logic [13:0]  frame_bytes_needed;
  logic         gap;
  logic [7:0]   last_sequence [4];
  logic [3:0]   sequence_known;

  logic         header_written;
  logic         overflow;
  logic         cut;
  logic         writable;
  logic [1:0]   room_needed;
  logic         room_ok;
  logic [15:0]  prior_lanes;     // lanes 6 and 7 of the previous beat
  logic [63:0]  low_half;
  logic [8:0]   word_count;
  logic         piece_odd;
  logic [63:0]  piece;
  logic         short_frame;
  logic         frame_bad;

  logic         write_header;
  logic         write_word;
  logic         word_wanted;
  logic         lose_header;
  logic         lose_word;
  logic [127:0] header_word;
  logic [127:0] payload_word;
  logic [8:0]   flush_index;
  logic         flush_wanted;

  logic         tail_flush;
  logic         tail_end;
  logic         tail_bad;
  logic         tail_gap;
  logic [1:0]   tail_stream;
  logic [7:0]   tail_sequence;
  logic         tail_odd;
  logic         tail_trim;
  logic [127:0] tail_word;
  logic         tail_write_flush;
  logic         tail_lose_flush;
  logic         tail_write_end;
  logic         tail_good;
  logic         tail_set;
  logic         tail_abort;

  logic         count_fragment;
  logic         count_ignored;
  logic         count_error;
  logic         count_gap;

  function automatic logic [127:0] trim(input logic [127:0] word, input logic [3:0] keep_bytes);
    logic [127:0] trimmed;
    for (int i = 0; i < 16; i++) begin
      trimmed[8*i +: 8] = (keep_bytes == 4'd0 || i < int'(keep_bytes)) ? word[8*i +: 8] : 8'd0;
    end
    return trimmed;
  endfunction

  // Stream ID bytes 0 to 5 arrive in beat 2 and bytes 6 and 7 in beat 3
  assign id_frame = {id_head, lane(norm_data, 0), lane(norm_data, 1)};

  always_comb begin
    id_match = 1'b0;
    id_stream = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (shadow_enable[s] && shadow_id[64*s +: 64] == id_frame) begin
        id_match = 1'b1;
        id_stream = 2'(s);
      end
    end
  end

  assign identified = !ident_bad && lane(norm_data, 6) == 8'h80 && id_match
                   && (!norm_last || norm_count >= 4'd7);
  assign take_now = (beat == 10'd0) ? accepting : take;
  assign ours_now = (beat == 10'd3) ? take && identified : (beat > 10'd3) && ours;

  assign writable = header_written && !overflow && !cut && !fifo_reset;
  assign room_needed = wr_valid ? 2'd3 : 2'd2;
  assign room_ok = wr_room >= ROOM_BITS'(room_needed);

  // PAYLOAD REALIGNMENT
  // Payload byte 8m+k sits in lanes 6 and 7 of beat 5+m and lanes 0 to 5 of
  // beat 6+m, so each beat from 6 on completes one 8-byte piece.
  assign piece = {norm_data[47:0], prior_lanes};
  assign piece_odd = beat[0];    // piece beat-6 is odd when beat is odd
  assign payload_word = trim({piece, low_half}, (word_count == words - 9'd1) ? remainder : 4'd0);

  // Position in bytes 40 and 41, offset in bytes 42 and 43
  assign position = {lane(norm_data, 0), lane(norm_data, 1)};
  assign offset = {norm_data[17:16], lane(norm_data, 3)};
  assign header_word = {39'd0, timestamp, remainder, words, offset,
                        position[1:0], position[3:2], position[15:4],
                        frame_number, stream};

  // No legal frame ends at beat 5, so such a frame gets no header
  assign write_header = norm_valid && beat == 10'd5 && !norm_last && ours && !length_bad && !fifo_reset && room_ok;
  assign lose_header = norm_valid && beat == 10'd5 && !norm_last && ours && !length_bad && !(write_header);
  assign word_wanted = norm_valid && beat >= 10'd7 && piece_odd && word_count < words;
  assign write_word = word_wanted && writable && room_ok;
  assign lose_word = word_wanted && writable && !room_ok;

  // Last beat: a partly filled word still waits for its flush
  assign flush_index = (beat == 10'd5) ? 9'd0 : piece_odd ? word_count + 9'd1 : word_count;
  assign flush_wanted = flush_index < words;
  assign short_frame = (14'({beat, 3'd0}) + 14'(norm_count)) < frame_bytes_needed;
  assign frame_bad = norm_user || short_frame || overflow || lose_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else if (norm_valid) begin
      if (norm_last) begin
        beat <= '0;
      end else if (beat != '1) begin
        beat <= beat + 10'd1;
      end
    end
  end

  // Frame flags clear with the last beat, so beat 0 always starts clean
  always_ff @(posedge clk) begin
    if (rst || (norm_valid && norm_last)) begin
      take <= 1'b0;
      ident_bad <= 1'b0;
      ours <= 1'b0;
      header_written <= 1'b0;
      overflow <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (norm_valid && beat == 10'd0) begin
        take <= accepting;
      end
      if (norm_valid && beat == 10'd1) begin
        ident_bad <= lane(norm_data, 4) != 8'h22 || lane(norm_data, 5) != 8'hF0
                  || lane(norm_data, 6) != 8'h03 || !norm_data[63]
                  || norm_data[62:60] != 3'd0 || !norm_data[56];
      end
      if (norm_valid && beat == 10'd3) begin
        ours <= take && identified;
      end
      if (write_header) begin
        header_written <= 1'b1;
      end
      if (lose_header || lose_word) begin
        overflow <= 1'b1;
      end
      if (header_written && fifo_reset) begin
        cut <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      prior_lanes <= norm_data[63:48];
      if (beat == 10'd2) begin
        sequence_number <= lane(norm_data, 0);
        id_head <= {lane(norm_data, 2), lane(norm_data, 3), lane(norm_data, 4),
                    lane(norm_data, 5), lane(norm_data, 6), lane(norm_data, 7)};
      end
      if (beat == 10'd3) begin
        stream <= id_stream;
        timestamp <= {lane(norm_data, 2), lane(norm_data, 3), lane(norm_data, 4), lane(norm_data, 5)};
      end
      if (beat == 10'd4) begin
        payload_bytes <= 13'(data_length - 16'd8);
        length_bad <= data_length <= 16'd8 || data_length > 16'd4104;
        frame_number <= {lane(norm_data, 6), lane(norm_data, 7)};
        gap <= sequence_known[stream] && sequence_number != last_sequence[stream] + 8'd1;
      end
      if (beat == 10'd5) begin
        word_count <= '0;
      end
      if (beat >= 10'd6 && !piece_odd) begin
        low_half <= piece;
      end
      if (beat >= 10'd7 && piece_odd) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  assign data_length = {lane(norm_data, 2), lane(norm_data, 3)};

  // Length in words and the bytes of the last word, one beat after the length
  assign words = 9'((payload_bytes + 13'd15) >> 4);
  assign remainder = payload_bytes[3:0];
  assign frame_bytes_needed = 14'(PAYLOAD_START) + 14'(payload_bytes);

  // FRAME END
  // The flush word and the end word follow the last beat in the next two
  // cycles, while the next frame is still in its header.
  assign tail_set = norm_valid && norm_last && take && header_written && !cut && !fifo_reset;

  always_ff @(posedge clk) begin
    if (rst || fifo_reset) begin
      tail_flush <= 1'b0;
      tail_end <= 1'b0;
    end else if (tail_set) begin
      tail_flush <= flush_wanted && !overflow && !lose_word;
      tail_end <= 1'b1;
    end else if (tail_flush) begin
      tail_flush <= 1'b0;
    end else begin
      tail_end <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid && norm_last) begin
      tail_bad <= frame_bad;
      tail_gap <= gap;
      tail_stream <= stream;
      tail_sequence <= sequence_number;
      tail_odd <= beat == 10'd5 || piece_odd;
      tail_trim <= flush_index == words - 9'd1;
    end else if (tail_lose_flush) begin
      tail_bad <= 1'b1;
    end
  end

  // The flush word comes from the last beat's lanes 6 and 7 and, after an
  // even piece, from the low half. Neither changes before beat 6 of the next
  // frame, so the word is not kept apart.
  assign tail_word = trim(tail_odd ? {64'd0, 48'd0, prior_lanes} : {48'd0, prior_lanes, low_half},
                          tail_trim ? remainder : 4'd0);
  assign tail_busy = tail_flush || tail_end;
  assign tail_write_flush = tail_flush && !fifo_reset && room_ok;
  assign tail_lose_flush = tail_flush && !fifo_reset && !room_ok;
  assign tail_write_end = tail_end && !tail_flush && !fifo_reset;
  assign tail_good = tail_write_end && !tail_bad;
  assign tail_abort = tail_end && fifo_reset;

  // SEQUENCE STATE
  always_ff @(posedge clk) begin
    if (rst || load) begin
      sequence_known <= '0;
    end else if (tail_good) begin
      sequence_known[tail_stream] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_good) begin
      last_sequence[tail_stream] <= tail_sequence;
    end
  end

  // FIFO WRITE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_header || write_word || tail_write_flush || tail_write_end;
    end
  end

  always_ff @(posedge clk) begin
    if (write_header) begin
      wr_kind <= KIND_HEADER;
      wr_data <= header_word;
    end else if (write_word) begin
      wr_kind <= KIND_PAYLOAD;
      wr_data <= payload_word;
    end else if (tail_flush) begin
      wr_kind <= KIND_PAYLOAD;
      wr_data <= tail_word;
    end else begin
      wr_kind <= tail_bad ? KIND_BAD : KIND_GOOD;
      wr_data <= '0;
    end
  end

  // COUNTERS
  // A frame with a header in the FIFO is counted at its end word, any other
  // taken frame at its last beat.
  assign frame_active = take && beat != '0;
  assign count_fragment = tail_good;
  assign count_gap = tail_good && tail_gap;
  assign count_error = (tail_write_end && tail_bad) || tail_abort
                    || (norm_valid && norm_last && take_now && ours_now && !tail_set);
  assign count_ignored = norm_valid && norm_last && take_now && !ours_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_error <= 1'b0;
    end else begin
      evt_error <= count_error;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic event_now;

    assign event_now = (c == 0) ? count_fragment
                     : (c == 1) ? count_ignored
                     : (c == 2) ? count_error
                     : count_gap;

    always_ff @(posedge clk) begin
      if (rst || load) begin
        counters[16*c +: 16] <= '0;
      end else if (event_now && counters[16*c +: 16] != 16'hFFFF) begin
        counters[16*c +: 16] <= counters[16*c +: 16] + 16'd1;
      end
    end
  end

endmodule
