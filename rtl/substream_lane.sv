// One engine's chunk reader, muxword request model and balance FIFOs.
module substream_lane #(
  parameter int RING = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [8:0]           cfg_slot_words,
  input  logic [8:0]           cfg_groups,
  output logic                 idle,

  // CHUNK JOBS
  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic [4:0]           job_slot,
  input  logic                 job_above,
  input  logic                 job_skip,

  // SLOT FREE
  output logic                 free_valid,
  output logic [4:0]           free_slot,

  // BUFFER READ LANE
  output logic                 read_req,
  output logic [9:0]           read_addr,
  input  logic                 read_grant,
  input  logic                 read_valid,
  input  logic [127:0]         read_data,

  // ENGINE
  output logic [2:0]           mw_valid,
  input  logic [2:0]           mw_ready,
  output logic [2:0][63:0]     mw_data,
  output logic                 line_valid,
  input  logic                 line_ready,
  output logic                 line_above,
  input  logic                 group_valid,
  input  logic [5:0]           group_bits_y,
  input  logic [5:0]           group_bits_co,
  input  logic [5:0]           group_bits_cg,
  input  logic                 parse_done
);

  localparam int RW = $clog2(RING);

  typedef enum logic [1:0] {
    C_IDLE,
    C_BASE,
    C_RUN,
    C_DONE
  } chunk_state_t;

  typedef enum logic [2:0] {
    L_IDLE,
    L_INIT1,
    L_INIT2,
    L_OFFER,
    L_ACTIVE
  } line_state_t;

  chunk_state_t                chunk_state;
  line_state_t                 line_state;

  // CHUNK
  logic [4:0]                  chunk_slot;
  logic                        chunk_above;
  logic                        chunk_started;
  logic                        line_owns_chunk;
  logic                        read_done;
  logic [9:0]                  base_product;
  logic [9:0]                  next_addr;
  logic [8:0]                  words_left;
  logic [2:0]                  inflight;
  logic [RW+2:0]               committed;
  logic                        issue;
  logic                        inject;
  logic                        finish;

  // RING OF MUXWORDS
  logic [RING-1:0][63:0]       ring;
  logic [RW-1:0]               ring_wr;
  logic [RW-1:0]               ring_rd;
  logic [RW:0]                 occ;
  logic                        ring_write;
  logic [127:0]                ring_word;

  // REQUEST MODEL
  logic [2:0][7:0]             level;             // P(k) - C(k, g-1), always 128 to 191
  logic [8:0]                  rep_count;
  logic [8:0]                  dec_count;
  logic [3:0][17:0]            rep_mem;
  logic [1:0]                  rep_wr;
  logic [1:0]                  rep_rd;
  logic [2:0]                  rep_count_q;
  logic                        rep_push;
  logic                        rep_pop;
  logic [17:0]                 rep_head;
  logic [2:0][7:0]             dec_rest;
  logic [2:0]                  dec_push;

  // DISPATCH
  logic                        disp_valid;
  logic [2:0]                  disp_push;
  logic [2:0][2:0]             disp_off;
  logic [2:0]                  disp_adv;
  logic                        eff_valid;
  logic [2:0]                  eff_push;
  logic [2:0][2:0]             eff_off;
  logic [2:0]                  eff_adv;
  logic [2:0]                  eff_need;
  logic                        fire;
  logic [2:0]                  fifo_room;
  logic [2:0][2:0]             fifo_count;
  logic                        dec_last;

  // CHUNK READER
  assign committed = (RW + 3)'(occ) + (RW + 3)'({inflight, 1'b0}) + (RW + 3)'({read_req, 1'b0});
  assign issue = (chunk_state == C_RUN) && !read_done && (words_left != 9'd0) && (!read_req || read_grant)
                 && (committed + (RW + 3)'(2) <= (RW + 3)'(RING));
  assign inject = (chunk_state == C_RUN) && !read_done && (words_left == 9'd0) && !read_req && (inflight == 3'd0)
                  && ((RW + 3)'(occ) + (RW + 3)'(2) <= (RW + 3)'(RING));
  assign ring_write = read_valid || inject;
  assign ring_word = inject ? 128'd0 : read_data;
  assign job_ready = chunk_state == C_IDLE;
  assign finish = (chunk_state == C_DONE) && (inflight == 3'd0) && !read_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_state <= C_IDLE;
      read_req <= 1'b0;
      inflight <= 3'd0;
      free_valid <= 1'b0;
    end else begin
      free_valid <= 1'b0;
      inflight <= inflight + 3'(read_req && read_grant) - 3'(read_valid);
      if (read_req && read_grant) begin
        read_req <= 1'b0;
      end
      if (issue) begin
        read_req <= 1'b1;
        read_addr <= next_addr;
        next_addr <= next_addr + 10'd1;
        words_left <= words_left - 9'd1;
      end
      case (chunk_state)
        C_IDLE: begin
          if (job_valid && job_skip) begin
            free_valid <= 1'b1;
            free_slot <= job_slot;
          end else if (job_valid) begin
            chunk_slot <= job_slot;
            chunk_above <= job_above;
            chunk_state <= C_BASE;
          end
        end
        C_BASE: begin
          next_addr <= base_product;
          words_left <= cfg_slot_words;
          chunk_state <= C_RUN;
        end
        C_RUN: begin
          if (read_done) begin
            free_valid <= 1'b1;
            free_slot <= chunk_slot;
            chunk_state <= C_DONE;
            if (!read_grant) begin
              read_req <= 1'b0;
            end
          end
        end
        C_DONE: begin
          if (finish) begin
            chunk_state <= C_IDLE;
          end
        end
        default: begin
          chunk_state <= C_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_state == C_IDLE && job_valid) begin
      base_product <= 10'({9'd0, job_slot} * {5'd0, cfg_slot_words});
    end
  end

  // RING
  always_ff @(posedge clk) begin
    if (rst || chunk_state == C_BASE) begin
      ring_wr <= '0;
      ring_rd <= '0;
      occ <= '0;
    end else begin
      if (ring_write) begin
        ring_wr <= ring_wr + RW'(2);
      end
      if (fire) begin
        ring_rd <= ring_rd + RW'(eff_adv);
      end
      occ <= occ + (ring_write ? (RW + 1)'(2) : '0) - (fire ? (RW + 1)'(eff_adv) : '0);
    end
  end

  // Byte 0 of a chunk word is the first byte of its first muxword.
  always_ff @(posedge clk) begin
    if (ring_write) begin
      for (int b = 0; b < 8; b++) begin
        ring[ring_wr][63 - 8*b -: 8] <= ring_word[8*b +: 8];
        ring[RW'(ring_wr + RW'(1))][63 - 8*b -: 8] <= ring_word[64 + 8*b +: 8];
      end
    end
  end

  // GROUP REPORTS
  // Only reports of groups 0 to G-3 drive a decision, one for group g+2 each.
  assign rep_push = group_valid && (line_state == L_ACTIVE) && (rep_count + 9'd3 <= cfg_groups);
  assign rep_head = rep_mem[rep_rd];

  always_ff @(posedge clk) begin
    if (rep_push) begin
      rep_mem[rep_wr] <= {group_bits_y, group_bits_co, group_bits_cg};
    end
  end

  always_comb begin
    dec_rest[0] = level[0] - {2'd0, rep_head[17:12]};
    dec_rest[1] = level[1] - {2'd0, rep_head[11:6]};
    dec_rest[2] = level[2] - {2'd0, rep_head[5:0]};
    for (int k = 0; k < 3; k++) begin
      dec_push[k] = dec_rest[k] < 8'd128;
    end
  end

  assign rep_pop = (line_state == L_ACTIVE) && (rep_count_q != 3'd0) && !disp_valid && !parse_done;

  // DISPATCH SOURCE
  always_comb begin
    eff_valid = disp_valid;
    eff_push = disp_push;
    eff_off = disp_off;
    eff_adv = disp_adv;
    eff_need = disp_adv;
    if (line_state == L_INIT1) begin
      eff_valid = 1'b1;
      eff_push = 3'b111;
      eff_off = {3'd4, 3'd2, 3'd0};
      eff_adv = 3'd0;
      eff_need = 3'd6;
    end
    if (line_state == L_INIT2) begin
      eff_valid = 1'b1;
      eff_push = 3'b111;
      eff_off = {3'd5, 3'd3, 3'd1};
      eff_adv = 3'd6;
      eff_need = 3'd6;
    end
    for (int k = 0; k < 3; k++) begin
      fifo_room[k] = !eff_push[k] || (fifo_count[k] != 3'd4);
    end
    fire = eff_valid && (occ >= (RW + 1)'(eff_need)) && (fifo_room == 3'b111) && !parse_done;
  end

  assign dec_last = dec_count + 9'd3 == cfg_groups;

  // LINE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      line_state <= L_IDLE;
      chunk_started <= 1'b0;
      line_owns_chunk <= 1'b0;
      read_done <= 1'b0;
      disp_valid <= 1'b0;
      rep_count_q <= 3'd0;
      line_valid <= 1'b0;
    end else begin
      if (chunk_state == C_BASE) begin
        chunk_started <= 1'b0;
        read_done <= 1'b0;
      end

      if (rep_push) begin
        rep_wr <= rep_wr + 2'd1;
      end
      if (rep_pop) begin
        rep_rd <= rep_rd + 2'd1;
      end
      rep_count_q <= rep_count_q + 3'(rep_push) - 3'(rep_pop);
      if (group_valid) begin
        rep_count <= rep_count + 9'd1;
      end

      // decision for group g+2 from the report of group g
      if (rep_pop) begin
        disp_valid <= 1'b1;
        disp_push <= dec_push;
        disp_off[0] <= 3'd0;
        disp_off[1] <= {2'd0, dec_push[0]};
        disp_off[2] <= {2'd0, dec_push[0]} + {2'd0, dec_push[1]};
        disp_adv <= {2'd0, dec_push[0]} + {2'd0, dec_push[1]} + {2'd0, dec_push[2]};
        for (int k = 0; k < 3; k++) begin
          level[k] <= dec_rest[k] + (dec_push[k] ? 8'd64 : 8'd0);
        end
      end

      if (fire && line_state == L_ACTIVE) begin
        disp_valid <= 1'b0;
        dec_count <= dec_count + 9'd1;
        if (dec_last) begin
          read_done <= 1'b1;
          line_owns_chunk <= 1'b0;
        end
      end

      case (line_state)
        L_IDLE: begin
          if (chunk_state == C_RUN && !chunk_started) begin
            chunk_started <= 1'b1;
            line_owns_chunk <= 1'b1;
            line_state <= L_INIT1;
            line_above <= chunk_above;
            rep_count <= 9'd0;
            dec_count <= 9'd0;
            rep_wr <= 2'd0;
            rep_rd <= 2'd0;
            rep_count_q <= 3'd0;
            for (int k = 0; k < 3; k++) begin
              level[k] <= 8'd128;
            end
          end
        end
        L_INIT1: begin
          if (fire) begin
            line_state <= L_INIT2;
          end
        end
        L_INIT2: begin
          if (fire) begin
            line_state <= L_OFFER;
            line_valid <= 1'b1;
            if (cfg_groups <= 9'd2) begin
              read_done <= 1'b1;
              line_owns_chunk <= 1'b0;
            end
          end
        end
        L_OFFER: begin
          if (line_ready) begin
            line_valid <= 1'b0;
            line_state <= L_ACTIVE;
          end
        end
        L_ACTIVE: begin
          if (parse_done) begin
            line_state <= L_IDLE;
            disp_valid <= 1'b0;
            rep_count_q <= 3'd0;
            rep_wr <= 2'd0;
            rep_rd <= 2'd0;
            if (line_owns_chunk) begin
              read_done <= 1'b1;
              line_owns_chunk <= 1'b0;
            end
          end
        end
        default: begin
          line_state <= L_IDLE;
        end
      endcase
    end
  end

  // BALANCE FIFOS
  for (genvar k = 0; k < 3; k++) begin : g_fifo
    muxword_fifo #(
      .WIDTH (64),
      .DEPTH (4)
    ) u_fifo (
      .clk       (clk),
      .rst       (rst),
      .flush     (parse_done && line_state == L_ACTIVE),
      .push      (fire && eff_push[k]),
      .push_data (ring[RW'(ring_rd + RW'(eff_off[k]))]),
      .out_valid (mw_valid[k]),
      .out_ready (mw_ready[k]),
      .out_data  (mw_data[k]),
      .count     (fifo_count[k])
    );
  end

  assign idle = (chunk_state == C_IDLE) && (line_state == L_IDLE) && !free_valid;

endmodule
