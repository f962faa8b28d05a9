// Slice engine that parses one slice line from its three substreams and rebuilds its pixels.
module slice_engine (
  input  logic             clk,
  input  logic             rst,

  // CONFIGURATION
  input  logic [8:0]       cfg_groups,
  input  logic [7:0]       cfg_rc_target,

  // LINE START
  input  logic             line_valid,
  output logic             line_ready,
  input  logic             line_above,

  // MUXWORDS (Y, Co, Cg)
  input  logic [2:0]       mw_valid,
  output logic [2:0]       mw_ready,
  input  logic [2:0][63:0] mw_data,

  // GROUP SIZES
  output logic             group_valid,
  output logic [5:0]       group_bits_y,
  output logic [5:0]       group_bits_co,
  output logic [5:0]       group_bits_cg,
  output logic             parse_done,

  // PIXELS
  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [25:0]      pix_data,
  output logic             pix_last,

  output logic             idle,
  output logic             clock_request   // the next edge may change a register
);

  // LINE CONTROL
  logic       active;
  logic       above;
  logic       start;
  logic [9:0] last_pixel;
  logic       line_end;

  assign line_ready = ~active;
  assign start = line_valid & line_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (line_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      above <= line_above;
      last_pixel <= 10'(cfg_groups) * 10'd3 - 10'd1;
    end
  end

  // DECODERS
  logic        fetch;
  logic        y_header_ok;
  logic        y_residual_ok;
  logic        y_header_go;
  logic        y_residual_go;
  logic        y_mode;
  logic [14:0] y_indices;
  logic [5:0]  y_bits;
  logic [26:0] y_residuals;

  logic [1:0]       chroma_header_ok;
  logic [1:0]       chroma_residual_ok;
  logic             chroma_header_go;
  logic             chroma_residual_go;
  logic [1:0][5:0]  chroma_bits;
  logic [1:0][29:0] chroma_residuals;

  vlc_decoder #(.LUMA(1'b1)) u_vlc_y (
    .clk         (clk),
    .rst         (rst),
    .clear       (start),
    .fetch       (fetch),
    .mw_valid    (mw_valid[0]),
    .mw_ready    (mw_ready[0]),
    .mw_data     (mw_data[0]),
    .header_ok   (y_header_ok),
    .residual_ok (y_residual_ok),
    .header_go   (y_header_go),
    .residual_go (y_residual_go),
    .mode        (y_mode),
    .indices     (y_indices),
    .bits        (y_bits),
    .residuals   (y_residuals)
  );

  for (genvar k = 0; k < 2; k++) begin : chroma
    logic        unused_mode;
    logic [14:0] unused_indices;

    vlc_decoder #(.LUMA(1'b0)) u_vlc (
      .clk         (clk),
      .rst         (rst),
      .clear       (start),
      .fetch       (fetch),
      .mw_valid    (mw_valid[k+1]),
      .mw_ready    (mw_ready[k+1]),
      .mw_data     (mw_data[k+1]),
      .header_ok   (chroma_header_ok[k]),
      .residual_ok (chroma_residual_ok[k]),
      .header_go   (chroma_header_go),
      .residual_go (chroma_residual_go),
      .mode        (unused_mode),
      .indices     (unused_indices),
      .bits        (chroma_bits[k]),
      .residuals   (chroma_residuals[k])
    );
  end

  // PARSE SEQUENCE
  // Two steps a group. Step A parses the Y header of group g and the chroma
  // residuals of group g-1, which goes to the group queue in the next cycle.
  // Step B parses the Y residuals and chroma headers of group g, whose mode
  // is known by then, and its sizes are reported two cycles later.
  logic        parsing;
  logic        step_b;
  logic [8:0]  parsed;                     // groups with their Y header done
  logic        more;
  logic        pending;                    // group waiting for step A
  logic        pending_history;
  logic [14:0] pending_indices;
  logic        current_history;
  logic [14:0] current_indices;
  logic        queue_space;
  logic        go_a;
  logic        go_b;
  logic        push;
  logic        report;

  assign fetch = parsing & ~parse_done;
  assign more = parsed != cfg_groups;

  assign go_a = parsing & ~step_b & (more | pending)
              & (~more | y_header_ok)
              & (~pending | pending_history | (chroma_residual_ok == 2'b11))
              & (~pending | queue_space);
  assign go_b = parsing & step_b
              & (current_history | (y_residual_ok & (chroma_header_ok == 2'b11)));

  assign y_header_go = go_a & more;
  assign chroma_residual_go = go_a & pending & ~pending_history;
  assign y_residual_go = go_b & ~current_history;
  assign chroma_header_go = go_b & ~current_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      parsing <= 1'b0;
      step_b <= 1'b0;
      pending <= 1'b0;
      parsed <= '0;
    end else if (start) begin
      parsing <= 1'b1;
      step_b <= 1'b0;
      pending <= 1'b0;
      parsed <= '0;
    end else if (parse_done) begin
      parsing <= 1'b0;
    end else if (go_a) begin
      step_b <= more;
      pending <= 1'b0;
      if (more) begin
        parsed <= parsed + 9'd1;
      end
    end else if (go_b) begin
      step_b <= 1'b0;
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= 1'b0;
      report <= 1'b0;
      parse_done <= 1'b0;
    end else begin
      push <= go_a & pending;
      report <= go_b;
      parse_done <= parsing & ~step_b & ~more & ~pending & ~push & ~parse_done;
    end
  end

  always_ff @(posedge clk) begin
    if (y_header_go) begin
      current_history <= y_mode;
      current_indices <= y_indices;
    end
  end

  always_ff @(posedge clk) begin
    if (go_b) begin
      pending_history <= current_history;
      pending_indices <= current_indices;
    end
  end

  // GROUP REPORT
  logic [5:0] report_co;
  logic [5:0] report_cg;

  assign report_co = pending_history ? 6'd0 : chroma_bits[0];
  assign report_cg = pending_history ? 6'd0 : chroma_bits[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= report;
    end
  end

  always_ff @(posedge clk) begin
    if (report) begin
      group_bits_y <= y_bits;
      group_bits_co <= report_co;
      group_bits_cg <= report_cg;
    end
  end

  // RATE CONTROL
  // The level runs from the registered group report, so the decoders' size
  // fields stay off the fullness loop. The level of group g is written at the
  // fourth edge after the report of group g-1, a cycle ahead of the earliest
  // issue of its first pixel. Eight entries cover the groups between the
  // level write and the queue head.
  logic       level_valid;
  logic [2:0] level;
  logic [1:0] rate_activity;
  logic [7:0][2:0] levels;
  logic [2:0] level_write;
  logic [2:0] level_read;

  rate_control u_rate (
    .clk         (clk),
    .rst         (rst),
    .clear       (start),
    .target      (cfg_rc_target),
    .update      (group_valid),
    .bits_y      (group_bits_y),
    .bits_co     (group_bits_co),
    .bits_cg     (group_bits_cg),
    .level_valid (level_valid),
    .level       (level),
    .activity    (rate_activity)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      levels[0] <= '0;
    end else if (level_valid) begin
      levels[level_write] <= level;
    end
  end

  // GROUP QUEUE
  localparam int GROUPS = 4;

  logic [GROUPS-1:0]       queue_history;
  logic [GROUPS-1:0][26:0] queue_y;
  logic [GROUPS-1:0][29:0] queue_co;
  logic [GROUPS-1:0][29:0] queue_cg;
  logic [1:0]              queue_write;
  logic [1:0]              queue_read;
  logic [2:0]              queue_count;
  logic [26:0]             push_y;
  logic                    pop;

  assign queue_space = (queue_count + 3'(push)) != 3'(GROUPS);

  always_comb begin
    if (pending_history) begin
      push_y = {4'd0, pending_indices[4:0], 4'd0, pending_indices[9:5], 4'd0, pending_indices[14:10]};
    end else begin
      push_y = y_residuals;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_history[queue_write] <= pending_history;
      queue_y[queue_write] <= push_y;
      queue_co[queue_write] <= chroma_residuals[0];
      queue_cg[queue_write] <= chroma_residuals[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(push);
      queue_read <= queue_read + 2'(pop);
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      level_write <= 3'd1;
      level_read <= '0;
    end else begin
      level_write <= level_write + 3'(level_valid);
      level_read <= level_read + 3'(pop);
    end
  end

  // PIXEL ISSUE
  // Each pixel is picked from the queue head into a request register ahead
  // of the reconstruction.
  logic        above_valid;
  logic        above_ready;
  logic [25:0] above_data;
  logic [25:0] above_previous;
  logic [1:0]  slot;                       // pixel of the group
  logic [9:0]  x;
  logic        issue_valid;
  logic        issue;
  logic        first;
  logic [26:0] head_y;
  logic [29:0] head_co;
  logic [29:0] head_cg;
  logic [8:0]  pixel_y;
  logic [9:0]  pixel_co;
  logic [9:0]  pixel_cg;

  logic        request_valid;
  logic        request_ready;
  logic        request_first;
  logic        request_last;
  logic        request_history;
  logic [4:0]  request_index;
  logic [28:0] request_residual;
  logic [2:0]  request_q;
  logic [25:0] request_b;
  logic [25:0] request_c;

  assign issue_valid = (queue_count != 3'd0) & (~above | above_valid);
  assign issue = issue_valid & (~request_valid | request_ready);
  assign pop = issue & (slot == 2'd2);
  assign above_ready = issue & above;
  assign first = x == 10'd0;
  assign head_y = queue_y[queue_read];
  assign head_co = queue_co[queue_read];
  assign head_cg = queue_cg[queue_read];

  always_comb begin
    case (slot)
      2'd1: begin
        pixel_y = head_y[17:9];
        pixel_co = head_co[19:10];
        pixel_cg = head_cg[19:10];
      end
      2'd2: begin
        pixel_y = head_y[26:18];
        pixel_co = head_co[29:20];
        pixel_cg = head_cg[29:20];
      end
      default: begin
        pixel_y = head_y[8:0];
        pixel_co = head_co[9:0];
        pixel_cg = head_cg[9:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      slot <= '0;
      x <= '0;
    end else if (issue) begin
      x <= x + 10'd1;
      if (slot == 2'd2) begin
        slot <= '0;
      end else begin
        slot <= slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (above_ready) begin
      above_previous <= above_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (~request_valid | request_ready) begin
      request_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_first <= first;
      request_last <= x == last_pixel;
      request_history <= queue_history[queue_read];
      request_index <= pixel_y[4:0];
      request_residual <= {pixel_y, pixel_co, pixel_cg};
      request_q <= levels[level_read];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (!above) begin
        request_b <= '0;
        request_c <= '0;
      end else if (first) begin
        request_b <= above_data;
        request_c <= above_data;
      end else begin
        request_b <= above_data;
        request_c <= above_previous;
      end
    end
  end

  // RECONSTRUCTION
  logic [4:0]  lookup_index;
  logic [25:0] lookup_value;
  logic        loop_valid;
  logic        loop_history;
  logic [4:0]  loop_index;
  logic [25:0] front;
  logic        commit;
  logic        out_hold;
  logic        out_valid;
  logic        out_last;
  logic [25:0] out_data;
  logic [2:0]  recon_activity;

  pixel_recon u_recon (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (request_valid),
    .in_ready     (request_ready),
    .in_first     (request_first),
    .in_last      (request_last),
    .in_above     (above),
    .in_history   (request_history),
    .in_index     (request_index),
    .in_residual  (request_residual),
    .in_q         (request_q),
    .in_b         (request_b),
    .in_c         (request_c),
    .lookup_index (lookup_index),
    .lookup_value (lookup_value),
    .loop_valid   (loop_valid),
    .loop_history (loop_history),
    .loop_index   (loop_index),
    .front        (front),
    .commit       (commit),
    .out_hold     (out_hold),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_data     (out_data),
    .activity     (recon_activity)
  );

  ich_history u_history (
    .clk          (clk),
    .clear        (start),
    .front        (front),
    .loop_valid   (loop_valid),
    .loop_history (loop_history),
    .loop_index   (loop_index),
    .commit       (commit),
    .lookup_index (lookup_index),
    .lookup_value (lookup_value)
  );

  assign line_end = out_valid & out_last;

  // LINE MEMORY
  logic [8:0] line_activity;

  line_buffer u_line (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .above       (line_above),
    .last_pixel  (last_pixel),
    .read_valid  (above_valid),
    .read_ready  (above_ready),
    .read_data   (above_data),
    .write_valid (out_valid),
    .write_data  (out_data),
    .activity    (line_activity)
  );

  // OUTPUT QUEUE
  // Three entries cover the pixel between commit and queue, so the loop
  // holds on the queue's registered count and never on pix_ready.
  localparam int OUTPUTS = 3;

  logic [OUTPUTS-1:0][26:0] outputs;
  logic [1:0]               output_write;
  logic [1:0]               output_read;
  logic [1:0]               output_count;
  logic                     output_pop;
  logic [26:0]              output_head;

  assign out_hold = (3'(output_count) + 3'(out_valid)) >= 3'(OUTPUTS);
  assign output_pop = pix_valid & pix_ready;

  always_ff @(posedge clk) begin
    if (out_valid) begin
      outputs[output_write] <= {out_last, out_data ^ {8'd0, 9'h100, 9'h100}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_write <= '0;
      output_read <= '0;
      output_count <= '0;
    end else begin
      if (out_valid) begin
        output_write <= (output_write == 2'(OUTPUTS - 1)) ? 2'd0 : output_write + 2'd1;
      end
      if (output_pop) begin
        output_read <= (output_read == 2'(OUTPUTS - 1)) ? 2'd0 : output_read + 2'd1;
      end
      output_count <= output_count + 2'(out_valid) - 2'(output_pop);
    end
  end

  always_comb begin
    case (output_read)
      2'd1: output_head = outputs[1];
      2'd2: output_head = outputs[2];
      default: output_head = outputs[0];
    endcase
  end

  assign pix_valid = output_count != 2'd0;
  assign pix_data = output_head[25:0];
  assign pix_last = output_head[26];
  assign idle = ~active & ~pix_valid;

  // CLOCK REQUEST
  // No register of the engine changes while this is low, in any state that reset leads to. push, report,
  // group_valid, parse_done, out_last, the write commands and the macros' read registers need no term,
  // because a term below is always set while they are.
  logic [23:0] clock_terms;

  assign clock_terms = {rst, line_valid, active, output_count, parsing, rate_activity, queue_count, request_valid,
                        recon_activity, line_activity};
  assign clock_request = |clock_terms;

  // CHECKS
  // With the request low no step is taken and the line memory is still.
  always_comb begin
    if (!clock_request) begin
      assert (!start && !fetch && !go_a && !go_b && !parse_done && !issue && !output_pop && !out_last)
        else $error("slice engine moves with its clock request low");
    end
  end

endmodule
