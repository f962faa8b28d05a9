// Per-stream line timers that say when a stream's pointer row is due.
module media_clock #(
  parameter int STREAMS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 core_run,
  input  logic                 core_drain,
  input  logic [23:0]          cfg_line_period,
  input  logic [31:0]          cfg_ptp_time,

  // COMMANDS FROM THE REASSEMBLY CONTROLLER
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [2:0]           cmd_kind,
  input  logic [1:0]           cmd_stream,
  input  logic [31:0]          cmd_time,

  output logic [STREAMS-1:0]   due,
  output logic                 busy,
  output logic [STREAMS-1:0]   stream_locked,
  output logic                 evt_lock_lost
);

  localparam logic [2:0] CMD_SYNC = 3'd0;
  localparam logic [2:0] CMD_STAMP_CUR = 3'd1;
  localparam logic [2:0] CMD_STAMP_NEXT = 3'd2;
  localparam logic [2:0] CMD_ADVANCE = 3'd3;
  localparam logic [2:0] CMD_UNSYNC = 3'd4;

  localparam logic [39:0] STEP_LIMIT = 40'd4096 << 8;
  localparam logic [39:0] LOCK_LIMIT = 40'd256 << 8;

  typedef enum logic [2:0] {
    M_IDLE,
    M_READ,
    M_ERROR,
    M_CHECK,
    M_WRITE,
    M_SETTLE
  } mc_state_t;

  mc_state_t                   state;
  logic                        clear;
  logic                        core_run_q;

  // STREAM STATE
  logic [STREAMS-1:0]          active;
  logic [STREAMS-1:0][39:0]    due_time;          // ns with 8 fraction bits
  logic [STREAMS-1:0][23:0]    period;
  logic [STREAMS-1:0][2:0]     lock;
  logic [STREAMS-1:0]          cur_known;
  logic [STREAMS-1:0]          next_known;
  logic [STREAMS-1:0][31:0]    next_time;

  // COMMAND PIPELINE
  logic [2:0]                  op_kind;
  logic [1:0]                  op_stream;
  logic [31:0]                 op_time;
  logic [39:0]                 op_pred;
  logic [39:0]                 op_stamp;
  logic                        op_update;
  logic [39:0]                 op_err;
  logic [39:0]                 err_abs;
  logic                        op_step;
  logic                        op_small;
  logic [39:0]                 locked_due;
  logic signed [25:0]          period_sum;        // bit 24 is set above 0xFFFFFF
  logic [23:0]                 period_new;

  assign clear = rst || (core_run && !core_run_q);
  assign cmd_ready = (state == M_IDLE) && core_run;
  assign busy = (state != M_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_run_q <= 1'b0;
    end else begin
      core_run_q <= core_run;
    end
  end

  // UPDATE ARITHMETIC
  always_comb begin
    err_abs = op_err[39] ? (~op_err + 40'd1) : op_err;
    period_sum = $signed({2'b0, period[op_stream]}) + $signed(op_err[29:4]);
  end

  always_ff @(posedge clk) begin
    if (state == M_CHECK) begin
      op_step <= err_abs >= STEP_LIMIT;
      op_small <= err_abs < LOCK_LIMIT;
      locked_due <= op_pred + {{2{op_err[39]}}, op_err[39:2]};
      if (period_sum < 0) begin
        period_new <= 24'd0;
      end else if (period_sum[24]) begin
        period_new <= 24'hFFFFFF;
      end else begin
        period_new <= period_sum[23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= M_IDLE;
      evt_lock_lost <= 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        active[s] <= 1'b0;
        cur_known[s] <= 1'b0;
        next_known[s] <= 1'b0;
        lock[s] <= 3'd0;
      end
    end else if (core_drain) begin
      state <= M_IDLE;
      evt_lock_lost <= 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        active[s] <= 1'b0;
        cur_known[s] <= 1'b0;
        next_known[s] <= 1'b0;
        lock[s] <= 3'd0;
      end
    end else begin
      evt_lock_lost <= 1'b0;
      case (state)
        M_IDLE: begin
          if (cmd_valid && cmd_ready) begin
            state <= M_READ;
          end
        end

        // PREDICTION
        M_READ: begin
          state <= M_ERROR;
          if (op_kind == CMD_SYNC) begin
            active[op_stream] <= 1'b1;
            due_time[op_stream] <= {op_time, 8'd0};
            period[op_stream] <= cfg_line_period;
            lock[op_stream] <= 3'd0;
            cur_known[op_stream] <= 1'b1;
            next_known[op_stream] <= 1'b0;
            state <= M_SETTLE;
          end
          if (op_kind == CMD_UNSYNC) begin
            active[op_stream] <= 1'b0;
            lock[op_stream] <= 3'd0;
            cur_known[op_stream] <= 1'b0;
            next_known[op_stream] <= 1'b0;
            state <= M_SETTLE;
          end
          if (op_kind == CMD_STAMP_NEXT) begin
            if (!next_known[op_stream] && active[op_stream]) begin
              next_known[op_stream] <= 1'b1;
              next_time[op_stream] <= op_time;
            end
            state <= M_SETTLE;
          end
          if (op_kind == CMD_ADVANCE) begin
            cur_known[op_stream] <= next_known[op_stream];
            next_known[op_stream] <= 1'b0;
          end
        end

        M_ERROR: begin
          state <= M_CHECK;
          if (op_kind == CMD_ADVANCE) begin
            due_time[op_stream] <= op_pred;
          end
        end

        M_CHECK: begin
          state <= M_WRITE;
        end

        // LOOP UPDATE
        M_WRITE: begin
          state <= M_SETTLE;
          if (op_update) begin
            cur_known[op_stream] <= 1'b1;
            if (op_step) begin
              due_time[op_stream] <= op_stamp;
              lock[op_stream] <= 3'd0;
              evt_lock_lost <= 1'b1;
            end else if (lock[op_stream] < 3'd4) begin
              due_time[op_stream] <= op_stamp;
              period[op_stream] <= period_new;
              if (op_small) begin
                lock[op_stream] <= lock[op_stream] + 3'd1;
              end else begin
                lock[op_stream] <= 3'd0;
              end
            end else begin
              due_time[op_stream] <= locked_due;
              period[op_stream] <= period_new;
            end
          end
        end

        // A new due time reaches the due flags one cycle later.
        M_SETTLE: begin
          state <= M_IDLE;
        end

        default: begin
          state <= M_IDLE;
        end
      endcase
    end
  end

  // OPERANDS
  always_ff @(posedge clk) begin
    if (state == M_IDLE && cmd_valid && cmd_ready) begin
      op_kind <= cmd_kind;
      op_stream <= cmd_stream;
      op_time <= cmd_time;
    end
    if (state == M_READ) begin
      if (op_kind == CMD_ADVANCE) begin
        op_pred <= due_time[op_stream] + {16'd0, period[op_stream]};
        op_stamp <= {next_time[op_stream], 8'd0};
        op_update <= next_known[op_stream] && active[op_stream];
      end else begin
        op_pred <= due_time[op_stream];
        op_stamp <= {op_time, 8'd0};
        op_update <= (op_kind == CMD_STAMP_CUR) && active[op_stream] && !cur_known[op_stream] && !due[op_stream];
      end
    end
    if (state == M_ERROR) begin
      op_err <= op_stamp - op_pred;
    end
  end

  // DUE FLAGS
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (clear) begin
        due[s] <= 1'b0;
      end else begin
        due[s] <= active[s] && ($signed(cfg_ptp_time - due_time[s][39:8]) >= 0);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_locked[s] = active[s] && (lock[s] == 3'd4);
    end
  end

endmodule
