// The frozen substream_lane beside its mutant 8, with their outputs and the invariant asserted.
module substream_lane_rep_pop (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [8:0]           cfg_slot_words,
  input  logic [8:0]           cfg_groups,
  input  logic                 job_valid,
  input  logic [4:0]           job_slot,
  input  logic                 job_above,
  input  logic                 job_skip,
  input  logic                 read_grant,
  input  logic                 read_valid,
  input  logic [127:0]         read_data,
  input  logic [2:0]           mw_ready,
  input  logic                 line_ready,
  input  logic                 group_valid,
  input  logic [5:0]           group_bits_y,
  input  logic [5:0]           group_bits_co,
  input  logic [5:0]           group_bits_cg,
  input  logic                 parse_done
);

  logic                 idle [2];
  logic                 job_ready [2];
  logic                 free_valid [2];
  logic [4:0]           free_slot [2];
  logic                 read_req [2];
  logic [9:0]           read_addr [2];
  logic [2:0]           mw_valid [2];
  logic [2:0][63:0]     mw_data [2];
  logic                 line_valid [2];
  logic                 line_above [2];

  substream_lane u_golden (
    .clk, .rst, .cfg_slot_words, .cfg_groups, .idle (idle[0]),
    .job_valid, .job_ready (job_ready[0]), .job_slot, .job_above, .job_skip,
    .free_valid (free_valid[0]), .free_slot (free_slot[0]),
    .read_req (read_req[0]), .read_addr (read_addr[0]), .read_grant, .read_valid, .read_data,
    .mw_valid (mw_valid[0]), .mw_ready, .mw_data (mw_data[0]), .line_valid (line_valid[0]), .line_ready,
    .line_above (line_above[0]), .group_valid, .group_bits_y, .group_bits_co, .group_bits_cg, .parse_done
  );

  substream_lane_mutant u_mutant (
    .clk, .rst, .cfg_slot_words, .cfg_groups, .idle (idle[1]),
    .job_valid, .job_ready (job_ready[1]), .job_slot, .job_above, .job_skip,
    .free_valid (free_valid[1]), .free_slot (free_slot[1]),
    .read_req (read_req[1]), .read_addr (read_addr[1]), .read_grant, .read_valid, .read_data,
    .mw_valid (mw_valid[1]), .mw_ready, .mw_data (mw_data[1]), .line_valid (line_valid[1]), .line_ready,
    .line_above (line_above[1]), .group_valid, .group_bits_y, .group_bits_co, .group_bits_cg, .parse_done
  );

  // OUTPUTS
  always_comb begin
    assert (idle[0] == idle[1]);
    assert (job_ready[0] == job_ready[1]);
    assert (free_valid[0] == free_valid[1]);
    assert (free_slot[0] == free_slot[1]);
    assert (read_req[0] == read_req[1]);
    assert (read_addr[0] == read_addr[1]);
    assert (mw_valid[0] == mw_valid[1]);
    assert (mw_data[0] == mw_data[1]);
    assert (line_valid[0] == line_valid[1]);
    assert (line_above[0] == line_above[1]);
  end

  // INVARIANT
  // The copies hold equal registers except the level and the dispatch decision, which the
  // mutant may write in the cycle of parse_done. The level is read again only after the
  // next line start sets it, and the decision only while disp_valid is high.
  always_comb begin
    assert (u_golden.chunk_state == u_mutant.chunk_state);
    assert (u_golden.line_state == u_mutant.line_state);
    assert (u_golden.chunk_slot == u_mutant.chunk_slot);
    assert (u_golden.chunk_above == u_mutant.chunk_above);
    assert (u_golden.chunk_started == u_mutant.chunk_started);
    assert (u_golden.line_owns_chunk == u_mutant.line_owns_chunk);
    assert (u_golden.read_done == u_mutant.read_done);
    assert (u_golden.base_product == u_mutant.base_product);
    assert (u_golden.next_addr == u_mutant.next_addr);
    assert (u_golden.words_left == u_mutant.words_left);
    assert (u_golden.inflight == u_mutant.inflight);
    assert (u_golden.ring == u_mutant.ring);
    assert (u_golden.ring_wr == u_mutant.ring_wr);
    assert (u_golden.ring_rd == u_mutant.ring_rd);
    assert (u_golden.occ == u_mutant.occ);
    assert (u_golden.rep_count == u_mutant.rep_count);
    assert (u_golden.dec_count == u_mutant.dec_count);
    assert (u_golden.rep_mem == u_mutant.rep_mem);
    assert (u_golden.rep_wr == u_mutant.rep_wr);
    assert (u_golden.rep_rd == u_mutant.rep_rd);
    assert (u_golden.rep_count_q == u_mutant.rep_count_q);
    assert (u_golden.disp_valid == u_mutant.disp_valid);
    assert (u_golden.line_state == 3'd0 || u_golden.level == u_mutant.level);
    assert (!u_golden.disp_valid || u_golden.disp_push == u_mutant.disp_push);
    assert (!u_golden.disp_valid || u_golden.disp_off == u_mutant.disp_off);
    assert (!u_golden.disp_valid || u_golden.disp_adv == u_mutant.disp_adv);
    assert (u_golden.g_fifo[0].u_fifo.mem == u_mutant.g_fifo[0].u_fifo.mem);
    assert (u_golden.g_fifo[0].u_fifo.wr == u_mutant.g_fifo[0].u_fifo.wr);
    assert (u_golden.g_fifo[0].u_fifo.rd == u_mutant.g_fifo[0].u_fifo.rd);
    assert (u_golden.g_fifo[0].u_fifo.count == u_mutant.g_fifo[0].u_fifo.count);
    assert (u_golden.g_fifo[1].u_fifo.mem == u_mutant.g_fifo[1].u_fifo.mem);
    assert (u_golden.g_fifo[1].u_fifo.wr == u_mutant.g_fifo[1].u_fifo.wr);
    assert (u_golden.g_fifo[1].u_fifo.rd == u_mutant.g_fifo[1].u_fifo.rd);
    assert (u_golden.g_fifo[1].u_fifo.count == u_mutant.g_fifo[1].u_fifo.count);
    assert (u_golden.g_fifo[2].u_fifo.mem == u_mutant.g_fifo[2].u_fifo.mem);
    assert (u_golden.g_fifo[2].u_fifo.wr == u_mutant.g_fifo[2].u_fifo.wr);
    assert (u_golden.g_fifo[2].u_fifo.rd == u_mutant.g_fifo[2].u_fifo.rd);
    assert (u_golden.g_fifo[2].u_fifo.count == u_mutant.g_fifo[2].u_fifo.count);
  end

endmodule
