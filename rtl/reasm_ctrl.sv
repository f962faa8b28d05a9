// Slot table, fragment placement and commit, release pointers and eviction.
module reasm_ctrl #(
  parameter int SLOTS = 32,
  parameter int STREAMS = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // CORE CONTROL
  input  logic                  core_run,
  input  logic                  core_drain,
  input  logic [11:0]           cfg_rows,
  input  logic [2:0]            cfg_slice_height,
  input  logic [12:0]           cfg_chunk_bytes,
  input  logic [12:0]           cfg_frag_bytes,
  input  logic [8:0]            cfg_slot_words,
  input  logic [5:0]            cfg_slot_count,
  input  logic [31:0]           cfg_ptp_time,
  output logic                  idle,
  output logic                  evt_late,
  output logic                  evt_window,
  output logic                  evt_duplicate,
  output logic                  evt_no_slot,
  output logic                  evt_malformed,
  output logic                  evt_incomplete,
  output logic                  evt_resync,
  output logic [STREAMS-1:0]    stream_synced,

  // RX FIFO
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [1:0]            rd_kind,
  input  logic [127:0]          rd_data,
  input  logic                  rd_abort,

  // BUFFER WRITE
  output logic                  write_valid,
  input  logic                  write_ready,
  output logic [9:0]            write_addr,
  output logic [127:0]          write_data,

  // SLOT FREE FROM THE DEMULTIPLEXER
  input  logic [1:0]            free_valid,
  input  logic [1:0][4:0]       free_slot,

  // MEDIA CLOCK
  output logic                  mc_valid,
  input  logic                  mc_ready,
  output logic [2:0]            mc_kind,
  output logic [1:0]            mc_stream,
  output logic [31:0]           mc_time,
  input  logic [STREAMS-1:0]    mc_due,
  input  logic                  mc_busy,

  // ROW QUEUE
  output logic                  row_valid,
  input  logic                  row_ready,
  output logic [1:0]            row_kind,
  output logic [1:0]            row_stream,
  output logic [15:0]           row_frame,
  output logic [11:0]           row_row,
  output logic [7:0][4:0]       row_slots
);

  // CODES
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_GOOD = 2'd2;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE = 2'd2;
  localparam logic [1:0] SLOT_RELEASED = 2'd3;

  localparam logic [2:0] V_ACCEPT = 3'd0;
  localparam logic [2:0] V_DUPLICATE = 3'd1;
  localparam logic [2:0] V_LATE = 3'd2;
  localparam logic [2:0] V_WINDOW = 3'd3;
  localparam logic [2:0] V_NO_SLOT = 3'd4;
  localparam logic [2:0] V_MALFORMED = 3'd5;

  localparam logic [2:0] MC_SYNC = 3'd0;
  localparam logic [2:0] MC_STAMP_CUR = 3'd1;
  localparam logic [2:0] MC_STAMP_NEXT = 3'd2;
  localparam logic [2:0] MC_ADVANCE = 3'd3;
  localparam logic [2:0] MC_UNSYNC = 3'd4;

  localparam logic [1:0] ROW_RELEASE = 2'd0;
  localparam logic [1:0] ROW_FILL = 2'd1;
  localparam logic [1:0] ROW_CLOSE = 2'd2;

  localparam logic [4:0] LOSS_LIMIT = 5'd16;

  typedef enum logic [3:0] {
    S_IDLE,
    S_HDR_CMP,
    S_HDR_PICK,
    S_HDR_DECIDE,
    S_HDR_BASE,
    S_HDR_ADDR,
    S_END,
    S_DUE_CMP,
    S_DUE_SUM,
    S_DUE_DECIDE,
    S_CLOSE
  } ctrl_state_t;

  ctrl_state_t                  state;
  logic                         clear;
  logic                         core_run_q;
  logic [4:0]                   settle;
  logic                         settled;
  logic                         drained;

  // SLOT TABLE
  logic [SLOTS-1:0][1:0]        slot_state;
  logic [SLOTS-1:0][1:0]        slot_stream;
  logic [SLOTS-1:0][15:0]       slot_frame;
  logic [SLOTS-1:0][11:0]       slot_row;
  logic [SLOTS-1:0][2:0]        slot_chunk;        // line and slice
  logic [SLOTS-1:0][15:0]       slot_bits;
  logic [SLOTS-1:0]             slot_live;

  // STREAM STATE
  logic [STREAMS-1:0]           synced;
  logic [STREAMS-1:0][15:0]     ptr_frame;
  logic [STREAMS-1:0][11:0]     ptr_row;
  logic [STREAMS-1:0][4:0]      loss;
  logic [STREAMS-1:0]           missed;

  // FRAGMENT GEOMETRY
  logic [8:0]                   frag_units;
  logic [15:0][11:0]            frag_start;        // 16-byte units
  logic [15:0]                  frag_exists;
  logic [11:0]                  last_start;
  logic [8:0]                   last_words;
  logic [11:0]                  rows_last;
  logic [7:0]                   chunk_need;

  // HEADER FIELDS
  logic [1:0]                   hdr_stream;
  logic [15:0]                  hdr_frame;
  logic [11:0]                  hdr_row;
  logic [1:0]                   hdr_line;
  logic [1:0]                   hdr_slice;
  logic [9:0]                   hdr_offset;
  logic [8:0]                   hdr_words;
  logic [3:0]                   hdr_rem;
  logic [31:0]                  hdr_time;

  // LOOKUP PIPELINE
  logic [SLOTS-1:0]             look_match;
  logic [SLOTS-1:0]             look_free;
  logic [15:0]                  look_index_hot;
  logic                         look_malformed;
  logic                         look_d0;
  logic                         look_d1;
  logic                         look_late;
  logic                         look_synced;
  logic                         pick_found;
  logic [4:0]                   pick_slot;
  logic [15:0]                  pick_bits;
  logic                         pick_free_any;
  logic [4:0]                   pick_free_slot;
  logic [3:0]                   pick_index;
  logic [9:0]                   base_product;

  // OPEN FRAGMENT
  logic                         open_active;
  logic [2:0]                   open_verdict;
  logic                         open_killed;
  logic                         open_new;
  logic [4:0]                   open_slot;
  logic [15:0]                  open_bits;
  logic [3:0]                   open_index;
  logic                         open_d;
  logic [9:0]                   open_addr;
  logic [8:0]                   open_left;
  logic                         end_good;
  logic                         end_passed;        // the fragment's presentation time had passed at its end word
  logic                         abort_pending;

  // ROW DECISION
  logic [1:0]                   due_stream;
  logic [SLOTS-1:0]             due_match;
  logic [SLOTS-1:0]             due_complete;
  logic [7:0]                   due_have;
  logic [7:0][4:0]              due_slots;
  logic                         due_seen;
  logic                         due_all;
  logic                         due_open_hit;
  logic [1:0]                   close_stream;

  // COMMON SIGNALS
  logic [STREAMS-1:0]           due_ready;
  logic                         due_start;
  logic                         pending_out;
  logic                         rd_take;

  assign clear = rst || (core_run && !core_run_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_run_q <= 1'b0;
    end else begin
      core_run_q <= core_run;
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_live[i] = (slot_state[i] == SLOT_FILLING) || (slot_state[i] == SLOT_COMPLETE);
    end
  end

  // GEOMETRY TABLES
  // The start table is an adder chain that settles about 18 cycles after a
  // configuration load, so rx words are held off for 31 cycles.
  assign frag_units = cfg_frag_bytes[12:4];
  assign settled = settle == 5'd31;
  assign due_all = (due_have | ~chunk_need) == 8'hFF;

  always_ff @(posedge clk) begin
    frag_start[0] <= 12'd0;
    for (int i = 1; i < 16; i++) begin
      frag_start[i] <= frag_start[i-1] + {3'd0, frag_units};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      frag_exists[i] <= {frag_start[i], 4'd0} < {3'd0, cfg_chunk_bytes};
    end
    last_start <= 12'd0;
    for (int i = 1; i < 16; i++) begin
      if (frag_exists[i]) begin
        last_start <= frag_start[i];
      end
    end
    last_words <= cfg_slot_words - last_start[8:0];
    rows_last <= cfg_rows - 12'd1;
    for (int c = 0; c < 8; c++) begin
      chunk_need[c] <= 4'(c) < {cfg_slice_height, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      settle <= 5'd0;
    end else if (!settled) begin
      settle <= settle + 5'd1;
    end
  end

  // ISSUE CONDITIONS
  assign pending_out = write_valid || mc_valid || row_valid;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      due_ready[s] = mc_due[s] && synced[s];
    end
  end

  assign due_start = (state == S_IDLE) && settled && core_run && !core_drain && !drained && !abort_pending
                     && !pending_out && !mc_busy && (due_ready != '0);
  assign rd_ready = (state == S_IDLE) && settled && core_run && !core_drain && !abort_pending
                    && !pending_out && !(due_ready != '0 && !mc_busy);
  assign rd_take = rd_valid && rd_ready;

  // LOOKUP COMPARE
  logic [15:0]                  cmp_df;
  logic                         cmp_frame_same;
  logic                         cmp_frame_next;
  logic                         cmp_frame_half;
  logic                         cmp_frame_back;
  logic                         cmp_row_below;
  logic                         cmp_row_eq;
  logic                         cmp_row_plus;
  logic                         cmp_last;
  logic [15:0]                  cmp_index_hot;
  logic                         cmp_length_ok;
  logic                         cmp_malformed;

  always_comb begin
    cmp_df = hdr_frame - ptr_frame[hdr_stream];
    cmp_frame_same = cmp_df == 16'd0;
    cmp_frame_next = cmp_df == 16'd1;
    cmp_frame_half = cmp_df == 16'h8000;
    cmp_frame_back = cmp_df[15] && !cmp_frame_half;
    cmp_row_below = hdr_row < ptr_row[hdr_stream];
    cmp_row_eq = hdr_row == ptr_row[hdr_stream];
    cmp_row_plus = hdr_row == (ptr_row[hdr_stream] + 12'd1);
    cmp_last = ptr_row[hdr_stream] == rows_last;
    for (int i = 0; i < 16; i++) begin
      cmp_index_hot[i] = frag_exists[i] && ({2'd0, hdr_offset} == frag_start[i]);
    end
    if ({2'd0, hdr_offset} == last_start) begin
      cmp_length_ok = (hdr_words == last_words) && (hdr_rem == cfg_chunk_bytes[3:0]);
    end else begin
      cmp_length_ok = (hdr_words == frag_units) && (hdr_rem == 4'd0);
    end
    cmp_malformed = (hdr_row >= cfg_rows) || ({1'b0, hdr_line} >= cfg_slice_height) || hdr_slice[1]
                    || (cmp_index_hot == 16'd0) || !cmp_length_ok;
  end

  // LOOKUP PICK
  logic [4:0]                   enc_found;
  logic [15:0]                  enc_bits;
  logic [4:0]                   enc_free;
  logic                         enc_free_any;
  logic [3:0]                   enc_index;

  always_comb begin
    enc_found = 5'd0;
    enc_bits = 16'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (look_match[i]) begin
        enc_found = enc_found | 5'(i);
        enc_bits = enc_bits | slot_bits[i];
      end
    end
    enc_free = 5'd0;
    enc_free_any = 1'b0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (look_free[i]) begin
        enc_free = 5'(i);
        enc_free_any = 1'b1;
      end
    end
    enc_index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (look_index_hot[i]) begin
        enc_index = enc_index | 4'(i);
      end
    end
  end

  // ROW DECISION SUMS
  logic [7:0]                   sum_have;
  logic [7:0][4:0]              sum_slots;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      sum_have[c] = 1'b0;
      sum_slots[c] = 5'd0;
      for (int i = 0; i < SLOTS; i++) begin
        if (due_complete[i] && slot_chunk[i] == 3'(c)) begin
          sum_have[c] = 1'b1;
          sum_slots[c] = sum_slots[c] | 5'(i);
        end
      end
    end
  end

  // STREAM MATCH FOR LOSS OF SYNC
  logic [1:0]                   unsync_stream;
  logic [SLOTS-1:0]             unsync_match;

  always_comb begin
    unsync_stream = (state == S_END) ? hdr_stream : due_stream;
    for (int i = 0; i < SLOTS; i++) begin
      unsync_match[i] = slot_live[i] && (slot_stream[i] == unsync_stream);
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= S_IDLE;
      drained <= 1'b0;
      open_active <= 1'b0;
      abort_pending <= 1'b0;
      write_valid <= 1'b0;
      mc_valid <= 1'b0;
      row_valid <= 1'b0;
      evt_late <= 1'b0;
      evt_window <= 1'b0;
      evt_duplicate <= 1'b0;
      evt_no_slot <= 1'b0;
      evt_malformed <= 1'b0;
      evt_incomplete <= 1'b0;
      evt_resync <= 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        synced[s] <= 1'b0;
        loss[s] <= 5'd0;
        missed[s] <= 1'b0;
        ptr_frame[s] <= 16'd0;
        ptr_row[s] <= 12'd0;
      end
      for (int i = 0; i < SLOTS; i++) begin
        slot_state[i] <= SLOT_FREE;
      end
    end else begin
      evt_late <= 1'b0;
      evt_window <= 1'b0;
      evt_duplicate <= 1'b0;
      evt_no_slot <= 1'b0;
      evt_malformed <= 1'b0;
      evt_incomplete <= 1'b0;
      evt_resync <= 1'b0;

      // output handshakes
      if (write_valid && write_ready) begin
        write_valid <= 1'b0;
      end
      if (mc_valid && mc_ready) begin
        mc_valid <= 1'b0;
      end
      if (row_valid && row_ready) begin
        row_valid <= 1'b0;
      end
      if (rd_abort) begin
        abort_pending <= 1'b1;
      end

      // chunks read by the demultiplexer
      for (int e = 0; e < 2; e++) begin
        if (free_valid[e] && slot_state[free_slot[e]] == SLOT_RELEASED) begin
          slot_state[free_slot[e]] <= SLOT_FREE;
        end
      end

      case (state)
        S_IDLE: begin
          if (core_drain && !drained) begin
            // drain frees every slot that the demultiplexer does not own
            drained <= 1'b1;
            open_killed <= 1'b1;
            for (int s = 0; s < STREAMS; s++) begin
              synced[s] <= 1'b0;
              loss[s] <= 5'd0;
              missed[s] <= 1'b0;
            end
            for (int i = 0; i < SLOTS; i++) begin
              if (slot_live[i]) begin
                slot_state[i] <= SLOT_FREE;
              end
            end
          end else if (abort_pending) begin
            abort_pending <= 1'b0;
            if (open_active && open_verdict == V_ACCEPT && !open_killed && open_new) begin
              slot_state[open_slot] <= SLOT_FREE;
            end
            open_active <= 1'b0;
          end else if (due_start) begin
            state <= S_DUE_CMP;
            due_stream <= 2'd3;
            for (int s = STREAMS - 1; s >= 0; s--) begin
              if (due_ready[s]) begin
                due_stream <= 2'(s);
              end
            end
          end else if (rd_take) begin
            if (rd_kind == KIND_HEADER) begin
              // a header inside a fragment ends the open one as bad
              if (open_active && open_verdict == V_ACCEPT && !open_killed && open_new) begin
                slot_state[open_slot] <= SLOT_FREE;
              end
              open_active <= 1'b0;
              hdr_stream <= rd_data[1:0];
              hdr_frame <= rd_data[17:2];
              hdr_row <= rd_data[29:18];
              hdr_line <= rd_data[31:30];
              hdr_slice <= rd_data[33:32];
              hdr_offset <= rd_data[43:34];
              hdr_words <= rd_data[52:44];
              hdr_rem <= rd_data[56:53];
              hdr_time <= rd_data[88:57];
              state <= S_HDR_CMP;
            end else if (rd_kind == KIND_PAYLOAD) begin
              if (open_active && open_verdict == V_ACCEPT && !open_killed && open_left != 9'd0) begin
                write_valid <= 1'b1;
                write_addr <= open_addr;
                write_data <= rd_data;
                open_addr <= open_addr + 10'd1;
                open_left <= open_left - 9'd1;
              end
            end else if (open_active) begin
              end_good <= rd_kind == KIND_GOOD;
              end_passed <= $signed(cfg_ptp_time - hdr_time) >= 0;
              state <= S_END;
            end
          end
        end

        // HEADER LOOKUP
        S_HDR_CMP: begin
          for (int i = 0; i < SLOTS; i++) begin
            look_match[i] <= slot_live[i] && (slot_stream[i] == hdr_stream) && (slot_frame[i] == hdr_frame)
                             && (slot_row[i] == hdr_row) && (slot_chunk[i] == {hdr_line, hdr_slice[0]});
            look_free[i] <= (slot_state[i] == SLOT_FREE) && (6'(i) < cfg_slot_count);
          end
          look_index_hot <= cmp_index_hot;
          look_malformed <= cmp_malformed;
          look_synced <= synced[hdr_stream];
          look_d0 <= cmp_frame_same && cmp_row_eq;
          look_d1 <= (cmp_frame_same && cmp_row_plus) || (cmp_frame_next && hdr_row == 12'd0 && cmp_last);
          look_late <= (cmp_frame_same && cmp_row_below) || cmp_frame_back || (cmp_frame_half && !cmp_row_below);
          state <= S_HDR_PICK;
        end

        S_HDR_PICK: begin
          pick_found <= look_match != '0;
          pick_slot <= enc_found;
          pick_bits <= enc_bits;
          pick_free_any <= enc_free_any;
          pick_free_slot <= enc_free;
          pick_index <= enc_index;
          state <= S_HDR_DECIDE;
        end

        S_HDR_DECIDE: begin
          open_active <= 1'b1;
          open_killed <= 1'b0;
          open_new <= 1'b0;
          open_index <= pick_index;
          open_left <= hdr_words;
          open_d <= look_d1 && look_synced;
          state <= S_IDLE;
          if (look_malformed) begin
            open_verdict <= V_MALFORMED;
          end else if (!look_synced && hdr_row != 12'd0) begin
            open_verdict <= V_WINDOW;
          end else if (look_synced && look_late) begin
            open_verdict <= V_LATE;
          end else if (look_synced && !look_d0 && !look_d1) begin
            open_verdict <= V_WINDOW;
          end else if (pick_found && pick_bits[pick_index]) begin
            open_verdict <= V_DUPLICATE;
          end else if (pick_found) begin
            open_verdict <= V_ACCEPT;
            open_slot <= pick_slot;
            open_bits <= pick_bits;
            state <= S_HDR_BASE;
          end else if (pick_free_any) begin
            open_verdict <= V_ACCEPT;
            open_slot <= pick_free_slot;
            open_bits <= 16'd0;
            open_new <= 1'b1;
            slot_state[pick_free_slot] <= SLOT_FILLING;
            slot_stream[pick_free_slot] <= hdr_stream;
            slot_frame[pick_free_slot] <= hdr_frame;
            slot_row[pick_free_slot] <= hdr_row;
            slot_chunk[pick_free_slot] <= {hdr_line, hdr_slice[0]};
            slot_bits[pick_free_slot] <= 16'd0;
            state <= S_HDR_BASE;
          end else begin
            open_verdict <= V_NO_SLOT;
          end
        end

        S_HDR_BASE: begin
          base_product <= 10'({9'd0, open_slot} * {5'd0, cfg_slot_words});
          state <= S_HDR_ADDR;
        end

        S_HDR_ADDR: begin
          open_addr <= base_product + hdr_offset;
          state <= S_IDLE;
        end

        // END WORD
        S_END: begin
          open_active <= 1'b0;
          state <= S_IDLE;
          if (open_verdict == V_ACCEPT && !open_killed && !synced[hdr_stream] && end_passed) begin
            // A row 0 fragment of an unsynchronized stream whose time has passed is out of window and does not
            // synchronize the stream, so no row that is already past is decided.
            evt_window <= end_good;
            if (open_new) begin
              slot_state[open_slot] <= SLOT_FREE;
            end
          end else if (open_verdict == V_ACCEPT && !open_killed) begin
            if (end_good) begin
              slot_bits[open_slot] <= open_bits | (16'd1 << open_index);
              if ((open_bits | (16'd1 << open_index)) == frag_exists) begin
                slot_state[open_slot] <= SLOT_COMPLETE;
              end
              loss[hdr_stream] <= 5'd0;
              mc_valid <= 1'b1;
              mc_stream <= hdr_stream;
              mc_time <= hdr_time;
              if (!synced[hdr_stream]) begin
                synced[hdr_stream] <= 1'b1;
                ptr_frame[hdr_stream] <= hdr_frame;
                ptr_row[hdr_stream] <= 12'd0;
                missed[hdr_stream] <= 1'b0;
                mc_kind <= MC_SYNC;
              end else if (open_d) begin
                mc_kind <= MC_STAMP_NEXT;
              end else begin
                mc_kind <= MC_STAMP_CUR;
              end
            end else if (open_new) begin
              slot_state[open_slot] <= SLOT_FREE;
            end
          end else if (end_good && open_verdict == V_ACCEPT) begin
            // killed by the release, eviction or loss of sync of its row
            evt_late <= 1'b1;
          end else if (end_good) begin
            evt_late <= open_verdict == V_LATE;
            evt_window <= open_verdict == V_WINDOW;
            evt_duplicate <= open_verdict == V_DUPLICATE;
            evt_no_slot <= open_verdict == V_NO_SLOT;
            evt_malformed <= open_verdict == V_MALFORMED;
            if (synced[hdr_stream]) begin
              if (open_verdict == V_LATE || open_verdict == V_WINDOW) begin
                if (loss[hdr_stream] == LOSS_LIMIT - 5'd1) begin
                  // loss of sync
                  synced[hdr_stream] <= 1'b0;
                  loss[hdr_stream] <= 5'd0;
                  missed[hdr_stream] <= 1'b0;
                  evt_resync <= 1'b1;
                  for (int i = 0; i < SLOTS; i++) begin
                    if (unsync_match[i]) begin
                      slot_state[i] <= SLOT_FREE;
                    end
                  end
                  mc_valid <= 1'b1;
                  mc_kind <= MC_UNSYNC;
                  mc_stream <= hdr_stream;
                  row_valid <= 1'b1;
                  row_kind <= ROW_CLOSE;
                  row_stream <= hdr_stream;
                end else begin
                  loss[hdr_stream] <= loss[hdr_stream] + 5'd1;
                end
              end else if (open_verdict == V_DUPLICATE || open_verdict == V_NO_SLOT) begin
                loss[hdr_stream] <= 5'd0;
              end
            end
          end
        end

        // ROW DECISION
        S_DUE_CMP: begin
          for (int i = 0; i < SLOTS; i++) begin
            due_match[i] <= slot_live[i] && (slot_stream[i] == due_stream)
                            && (slot_frame[i] == ptr_frame[due_stream]) && (slot_row[i] == ptr_row[due_stream]);
            due_complete[i] <= (slot_state[i] == SLOT_COMPLETE) && (slot_stream[i] == due_stream)
                               && (slot_frame[i] == ptr_frame[due_stream]) && (slot_row[i] == ptr_row[due_stream]);
          end
          state <= S_DUE_SUM;
        end

        S_DUE_SUM: begin
          due_have <= sum_have;
          due_slots <= sum_slots;
          due_seen <= due_match != '0;
          due_open_hit <= open_active && open_verdict == V_ACCEPT && due_match[open_slot];
          state <= S_DUE_DECIDE;
        end

        S_DUE_DECIDE: begin
          state <= S_IDLE;
          if (due_open_hit) begin
            open_killed <= 1'b1;
          end
          if (open_active && hdr_stream == due_stream) begin
            open_d <= 1'b0;
          end
          for (int i = 0; i < SLOTS; i++) begin
            if (due_match[i]) begin
              slot_state[i] <= due_all ? SLOT_RELEASED : SLOT_FREE;
            end
          end
          row_valid <= 1'b1;
          row_kind <= due_all ? ROW_RELEASE : ROW_FILL;
          row_stream <= due_stream;
          row_frame <= ptr_frame[due_stream];
          row_row <= ptr_row[due_stream];
          row_slots <= due_slots;
          evt_incomplete <= !due_all;
          if (ptr_row[due_stream] == rows_last) begin
            ptr_row[due_stream] <= 12'd0;
            ptr_frame[due_stream] <= ptr_frame[due_stream] + 16'd1;
          end else begin
            ptr_row[due_stream] <= ptr_row[due_stream] + 12'd1;
          end
          mc_valid <= 1'b1;
          mc_stream <= due_stream;
          mc_kind <= MC_ADVANCE;
          missed[due_stream] <= 1'b0;
          if (!due_seen) begin
            missed[due_stream] <= 1'b1;
          end
          if (!due_seen && missed[due_stream]) begin
            // second missing row in a row: loss of sync
            synced[due_stream] <= 1'b0;
            loss[due_stream] <= 5'd0;
            missed[due_stream] <= 1'b0;
            evt_resync <= 1'b1;
            mc_kind <= MC_UNSYNC;
            for (int i = 0; i < SLOTS; i++) begin
              if (unsync_match[i]) begin
                slot_state[i] <= SLOT_FREE;
              end
            end
            if (open_active && open_verdict == V_ACCEPT && hdr_stream == due_stream) begin
              open_killed <= 1'b1;
            end
            close_stream <= due_stream;
            state <= S_CLOSE;
          end
        end

        S_CLOSE: begin
          if (!row_valid || row_ready) begin
            row_valid <= 1'b1;
            row_kind <= ROW_CLOSE;
            row_stream <= close_stream;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // STATUS
  always_comb begin
    idle = drained && (state == S_IDLE) && !pending_out;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_state[i] != SLOT_FREE) begin
        idle = 1'b0;
      end
    end
  end

  assign stream_synced = synced;

endmodule
