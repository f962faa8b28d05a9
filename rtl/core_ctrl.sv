// Core enable, shadow configuration, stop order and core counters.
module core_ctrl #(
  parameter int IDLE_UNITS = 1
) (
  input  logic                  clk,
  input  logic                  rst,

  // FROM THE REGISTERS AND THE OTHER DOMAINS
  input  logic                  enable,             // apb_clk
  input  logic                  rx_stopped,         // rx_clk
  input  logic                  rx_reset,           // rx reset seen on clk
  input  logic                  ppi_reset,          // ppi reset seen on clk
  input  logic                  rx_fifo_empty,
  input  logic [31:0]           ptp_time_ns,        // block port

  // CONFIGURATION REGISTERS, STATIC WHILE ENABLE IS LOW
  input  logic [10:0]           reg_slice_width,
  input  logic [11:0]           reg_rows,
  input  logic [2:0]            reg_slice_height,
  input  logic [12:0]           reg_chunk_bytes,
  input  logic [12:0]           reg_frag_bytes,
  input  logic [7:0]            reg_rc_target,
  input  logic [23:0]           reg_line_period,
  input  logic [23:0]           reg_fill_rgb,

  // SHADOW CONFIGURATION
  output logic [10:0]           cfg_slice_width,
  output logic [11:0]           cfg_rows,
  output logic [2:0]            cfg_slice_height,
  output logic [12:0]           cfg_chunk_bytes,
  output logic [12:0]           cfg_frag_bytes,
  output logic [7:0]            cfg_rc_target,
  output logic [23:0]           cfg_line_period,
  output logic [23:0]           cfg_fill_rgb,
  output logic [8:0]            cfg_slot_words,
  output logic [5:0]            cfg_slot_count,
  output logic [8:0]            cfg_groups,
  output logic [31:0]           cfg_ptp_time,

  // RUN CONTROL
  output logic                  core_run,
  output logic                  core_drain,
  output logic                  core_stopped,
  output logic                  core_clock_enable,
  output logic                  ppi_reset_seen,
  input  logic [IDLE_UNITS-1:0] unit_idle,

  // EVENTS
  input  logic                  evt_late,
  input  logic                  evt_window,
  input  logic                  evt_duplicate,
  input  logic                  evt_no_slot,
  input  logic                  evt_malformed,
  input  logic                  evt_incomplete,
  input  logic                  evt_row_decoded,
  input  logic                  evt_resync,
  input  logic                  evt_lock_lost,
  input  logic [3:0]            stream_synced,
  input  logic [3:0]            stream_locked,

  // STATUS TO THE REGISTERS
  output logic [135:0]          status_level,       // locked, synced, CNT_RESYNC down to CNT_LATE
  output logic [4:0]            irq_events          // malformed, lock lost, incomplete, slot, window
);

  typedef enum logic [1:0] {
    STOPPED,
    DERIVE,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic        enable_sync;
  logic        enable_seen;
  logic        rx_stopped_sync;
  logic        rx_answered;
  logic        load;
  logic        load_now;
  logic        clear_now;
  logic        drain_start;
  logic [2:0]  drain_wait;
  logic        all_idle;
  logic        ppi_reset_prior;

  // SYNCHRONIZERS
  sync_cell u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_sync)
  );

  sync_cell u_rx_stopped_sync (
    .clk (clk),
    .d   (rx_stopped),
    .q   (rx_stopped_sync)
  );

  // PIN REGISTER
  always_ff @(posedge clk) begin
    cfg_ptp_time <= ptp_time_ns;
  end

  // STATE
  // The shadow load is registered twice, in load_now for the configuration
  // and in clear_now for the counters, to split three hundred loads.
  // The synthesis keeps both flops, as it keeps every register.
  assign load = state == STOPPED && enable_sync && !enable_seen;
  assign drain_start = state == RUN && !enable_sync && rx_answered && (rx_stopped_sync || rx_reset) && rx_fifo_empty;

  // rx has answered this session's enable once its stopped flag has been seen low, or its reset, since the
  // load. Until then the stopped flag may still be the one that rx left at the previous stop.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_answered <= 1'b0;
    end else if (!rx_stopped_sync || rx_reset) begin
      rx_answered <= 1'b1;
    end else if (load) begin
      rx_answered <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      all_idle <= 1'b0;
    end else begin
      all_idle <= &unit_idle;
    end
  end

  // Division steps for the derived values, one quotient bit a cycle
  logic [3:0]  derive_step;
  logic [10:0] groups_dividend;
  logic [8:0]  groups_quotient;
  logic [1:0]  groups_rest;
  logic [2:0]  groups_trial;
  logic [10:0] slots_dividend;
  logic [10:0] slots_quotient;
  logic [8:0]  slots_rest;
  logic [9:0]  slots_trial;

  assign groups_trial = {groups_rest, groups_dividend[10]};
  assign slots_trial = {slots_rest, slots_dividend[10]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STOPPED;
      enable_seen <= 1'b0;
      load_now <= 1'b0;
      clear_now <= 1'b0;
      core_run <= 1'b0;
      core_drain <= 1'b0;
      core_stopped <= 1'b1;
      drain_wait <= '0;
      derive_step <= '0;
    end else begin
      enable_seen <= enable_sync;
      load_now <= load;
      clear_now <= load;
      case (state)
        STOPPED: begin
          if (load_now) begin
            state <= DERIVE;
            core_stopped <= 1'b0;
            derive_step <= '0;
          end
        end
        DERIVE: begin
          derive_step <= derive_step + 4'd1;
          if (derive_step == 4'd10) begin
            state <= RUN;
            core_run <= 1'b1;
          end
        end
        RUN: begin
          if (drain_start) begin
            state <= DRAIN;
            core_drain <= 1'b1;
            drain_wait <= '0;
          end
        end
        default: begin
          // Idle is sampled only after the units have seen the drain
          if (drain_wait != 3'd7) begin
            drain_wait <= drain_wait + 3'd1;
          end else if (all_idle) begin
            state <= STOPPED;
            core_run <= 1'b0;
            core_drain <= 1'b0;
            core_stopped <= 1'b1;
          end
        end
      endcase
    end
  end

  // Clock gates stay open in reset, so the gated units see their reset
  always_ff @(posedge clk) begin
    if (rst) begin
      core_clock_enable <= 1'b1;
    end else begin
      core_clock_enable <= state != STOPPED || load || load_now;
    end
  end

  // SHADOW CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_slice_width <= '0;
      cfg_rows <= '0;
      cfg_slice_height <= '0;
      cfg_chunk_bytes <= '0;
      cfg_frag_bytes <= '0;
      cfg_rc_target <= '0;
      cfg_line_period <= '0;
      cfg_fill_rgb <= '0;
      cfg_slot_words <= '0;
    end else if (load_now) begin
      cfg_slice_width <= reg_slice_width;
      cfg_rows <= reg_rows;
      cfg_slice_height <= reg_slice_height;
      cfg_chunk_bytes <= reg_chunk_bytes;
      cfg_frag_bytes <= reg_frag_bytes;
      cfg_rc_target <= reg_rc_target;
      cfg_line_period <= reg_line_period;
      cfg_fill_rgb <= reg_fill_rgb;
      cfg_slot_words <= 9'((reg_chunk_bytes + 13'd15) >> 4);
    end
  end

  // DERIVED VALUES
  // groups = slice_width / 3 and slots = min(32, 1024 / slot_words) by
  // restoring division over eleven cycles before core_run rises. The
  // dividers start over in every stopped cycle, so no load reaches them.
  always_ff @(posedge clk) begin
    if (rst) begin
      groups_dividend <= '0;
      groups_quotient <= '0;
      groups_rest <= '0;
      slots_dividend <= '0;
      slots_quotient <= '0;
      slots_rest <= '0;
    end else if (state == STOPPED) begin
      groups_dividend <= reg_slice_width;
      groups_quotient <= '0;
      groups_rest <= '0;
      slots_dividend <= 11'd1024;
      slots_quotient <= '0;
      slots_rest <= '0;
    end else if (state == DERIVE) begin
      groups_dividend <= groups_dividend << 1;
      slots_dividend <= slots_dividend << 1;
      if (groups_trial >= 3'd3) begin
        groups_rest <= 2'(groups_trial - 3'd3);
        groups_quotient <= {groups_quotient[7:0], 1'b1};
      end else begin
        groups_rest <= groups_trial[1:0];
        groups_quotient <= {groups_quotient[7:0], 1'b0};
      end
      if (slots_trial >= {1'b0, cfg_slot_words}) begin
        slots_rest <= 9'(slots_trial - {1'b0, cfg_slot_words});
        slots_quotient <= {slots_quotient[9:0], 1'b1};
      end else begin
        slots_rest <= slots_trial[8:0];
        slots_quotient <= {slots_quotient[9:0], 1'b0};
      end
    end
  end

  assign cfg_groups = groups_quotient;
  assign cfg_slot_count = (slots_quotient > 11'd32) ? 6'd32 : slots_quotient[5:0];

  // PPI RESET
  always_ff @(posedge clk) begin
    if (rst) begin
      ppi_reset_prior <= 1'b0;
      ppi_reset_seen <= 1'b0;
    end else begin
      ppi_reset_prior <= ppi_reset;
      ppi_reset_seen <= ppi_reset_prior && !ppi_reset;
    end
  end

  // COUNTERS
  // Events are registered first, so each counter sees only a local flop
  logic [7:0]   count_event;
  logic [127:0] counters;
  logic [4:0] irq_event_next;

  always_ff @(posedge clk) begin
    if (rst || clear_now) begin
      count_event <= '0;
      irq_events <= '0;
    end else begin
      count_event <= {evt_resync, evt_row_decoded, evt_incomplete, evt_malformed,
                      evt_no_slot, evt_duplicate, evt_window, evt_late};
      irq_events <= irq_event_next;
    end
  end

  assign irq_event_next = {evt_malformed, evt_lock_lost, evt_incomplete,
                           evt_duplicate || evt_no_slot, evt_late || evt_window};

  for (genvar c = 0; c < 8; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst || clear_now) begin
        counters[16*c +: 16] <= '0;
      end else if (count_event[c] && counters[16*c +: 16] != 16'hFFFF) begin
        counters[16*c +: 16] <= counters[16*c +: 16] + 16'd1;
      end
    end
  end

  assign status_level = {stream_locked, stream_synced, counters};

endmodule
