// Queue of released and dropped rows, issuing line reads and line commands.
module row_sched #(
  parameter int STREAMS = 4,
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // CORE CONTROL
  input  logic                 core_run,
  input  logic                 core_drain,
  input  logic                 ppi_reset_seen,
  input  logic [11:0]          cfg_rows,
  input  logic [2:0]           cfg_slice_height,
  output logic                 idle,
  output logic                 evt_row_decoded,

  // ROWS FROM THE REASSEMBLY CONTROLLER
  input  logic                 row_valid,
  output logic                 row_ready,
  input  logic [1:0]           row_kind,
  input  logic [1:0]           row_stream,
  input  logic [15:0]          row_frame,
  input  logic [11:0]          row_row,
  input  logic [7:0][4:0]      row_slots,

  // CHUNK JOBS TO THE DEMULTIPLEXER
  output logic [1:0]           job_valid,
  input  logic [1:0]           job_ready,
  output logic [1:0][4:0]      job_slot,
  output logic [1:0]           job_above,
  output logic [1:0]           job_skip,

  // LINE COMMANDS TO THE STITCH
  output logic                 cmd_valid,
  input  logic                 cmd_ready,
  output logic [1:0]           cmd_kind,
  output logic [1:0]           cmd_stream,
  output logic [15:0]          cmd_frame,
  output logic                 cmd_first,
  output logic                 cmd_last
);

  localparam logic [1:0] ROW_RELEASE = 2'd0;
  localparam logic [1:0] ROW_FILL = 2'd1;

  localparam logic [1:0] CMD_LINE = 2'd0;
  localparam logic [1:0] CMD_FILL = 2'd1;
  localparam logic [1:0] CMD_CLOSE = 2'd2;

  localparam int AW = $clog2(DEPTH);

  logic                        clear;
  logic                        core_run_q;

  // ROW QUEUE
  logic [DEPTH-1:0][1:0]       q_kind;
  logic [DEPTH-1:0][1:0]       q_stream;
  logic [DEPTH-1:0][15:0]      q_frame;
  logic [DEPTH-1:0][11:0]      q_row;
  logic [DEPTH-1:0][7:0][4:0]  q_slots;
  logic [AW-1:0]               q_wr;
  logic [AW-1:0]               q_rd;
  logic [AW:0]                 q_count;
  logic                        q_push;
  logic                        q_pop;

  // CURRENT ROW
  logic                        cur_valid;
  logic [1:0]                  cur_kind;
  logic [1:0]                  cur_stream;
  logic [15:0]                 cur_frame;
  logic [11:0]                 cur_row;
  logic [7:0][4:0]             cur_slots;
  logic [1:0]                  cur_line;
  logic                        cur_drop_all;      // taken from the queue during a drain
  logic                        cur_first;
  logic                        cur_last;
  logic                        cur_end;
  logic                        cur_skip;

  // OUTPUT STATE
  logic [STREAMS-1:0]          open;
  logic [STREAMS-1:0][15:0]    open_frame;
  logic [STREAMS-1:0]          drop;
  logic [STREAMS-1:0]          close_pending;
  logic                        drain_closed;
  logic                        line_busy;
  logic [1:0]                  close_stream;

  assign clear = rst || (core_run && !core_run_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_run_q <= 1'b0;
    end else begin
      core_run_q <= core_run;
    end
  end

  // QUEUE
  assign row_ready = q_count != (AW + 1)'(DEPTH);
  assign q_push = row_valid && row_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      q_wr <= '0;
      q_rd <= '0;
      q_count <= '0;
    end else begin
      if (q_push) begin
        q_wr <= q_wr + AW'(1);
      end
      if (q_pop) begin
        q_rd <= q_rd + AW'(1);
      end
      q_count <= q_count + (AW + 1)'(q_push) - (AW + 1)'(q_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (q_push) begin
      q_kind[q_wr] <= row_kind;
      q_stream[q_wr] <= row_stream;
      q_frame[q_wr] <= row_frame;
      q_row[q_wr] <= row_row;
      q_slots[q_wr] <= row_slots;
    end
  end

  // LINE DECODE
  assign line_busy = (job_valid != 2'b00) || cmd_valid;
  assign q_pop = !clear && !line_busy && (close_pending == '0) && !cur_valid && (q_count != '0);

  always_comb begin
    cur_first = (cur_row == 12'd0) && (cur_line == 2'd0);
    cur_last = (cur_row == cfg_rows - 12'd1) && ({1'b0, cur_line} == cfg_slice_height - 3'd1);
    cur_end = {1'b0, cur_line} == cfg_slice_height - 3'd1;
    cur_skip = cur_drop_all || (drop[cur_stream] && !cur_first);
    close_stream = 2'd0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (close_pending[s]) begin
        close_stream = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      cur_valid <= 1'b0;
      open <= '0;
      drop <= '0;
      close_pending <= '0;
      drain_closed <= 1'b0;
      job_valid <= 2'b00;
      cmd_valid <= 1'b0;
      evt_row_decoded <= 1'b0;
    end else begin
      evt_row_decoded <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        if (job_valid[e] && job_ready[e]) begin
          job_valid[e] <= 1'b0;
        end
      end
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end

      if (ppi_reset_seen) begin
        drop <= '1;
        close_pending <= close_pending | open;
      end else if (!line_busy) begin
        if (close_pending != '0) begin
          cmd_valid <= 1'b1;
          cmd_kind <= CMD_CLOSE;
          cmd_stream <= close_stream;
          cmd_frame <= open_frame[close_stream];
          cmd_first <= 1'b0;
          cmd_last <= 1'b0;
          open[close_stream] <= 1'b0;
          close_pending[close_stream] <= 1'b0;
        end else if (cur_valid) begin
          cur_line <= cur_line + 2'd1;
          cmd_stream <= cur_stream;
          cmd_frame <= cur_frame;
          cmd_first <= cur_first;
          cmd_last <= cur_last;
          if (cur_end || (cur_kind != ROW_RELEASE && cur_kind != ROW_FILL)) begin
            cur_valid <= 1'b0;
          end
          if (cur_first && !cur_drop_all) begin
            drop[cur_stream] <= 1'b0;
          end
          if (cur_kind == ROW_RELEASE) begin
            for (int e = 0; e < 2; e++) begin
              job_valid[e] <= 1'b1;
              job_slot[e] <= cur_slots[{cur_line, 1'(e)}];
              job_above[e] <= cur_line != 2'd0;
              job_skip[e] <= cur_skip;
            end
          end
          if (cur_kind == ROW_RELEASE && !cur_skip) begin
            cmd_valid <= 1'b1;
            cmd_kind <= CMD_LINE;
            evt_row_decoded <= cur_line == 2'd0;
          end
          if (cur_kind == ROW_FILL && !cur_skip) begin
            cmd_valid <= 1'b1;
            cmd_kind <= CMD_FILL;
          end
          if (cur_kind != ROW_RELEASE && cur_kind != ROW_FILL && !cur_drop_all && open[cur_stream]) begin
            close_pending[cur_stream] <= 1'b1;
          end
          if ((cur_kind == ROW_RELEASE || cur_kind == ROW_FILL) && !cur_skip) begin
            if (cur_first) begin
              open[cur_stream] <= 1'b1;
              open_frame[cur_stream] <= cur_frame;
            end
            if (cur_last) begin
              open[cur_stream] <= 1'b0;
            end
          end
        end else if (q_count == '0 && core_drain && !drain_closed && !row_valid) begin
          close_pending <= open;
          drain_closed <= 1'b1;
        end
      end

      if (q_pop) begin
        cur_valid <= 1'b1;
        cur_kind <= q_kind[q_rd];
        cur_stream <= q_stream[q_rd];
        cur_frame <= q_frame[q_rd];
        cur_row <= q_row[q_rd];
        cur_slots <= q_slots[q_rd];
        cur_line <= 2'd0;
        cur_drop_all <= core_drain;
      end
    end
  end

  assign idle = drain_closed && !cur_valid && (q_count == '0) && !line_busy && (close_pending == '0) && !row_valid;

endmodule
