// Chunk reads and muxword request model for every slice engine.
module substream_demux #(
  parameter int ENGINES = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              core_run,
  input  logic [8:0]                        cfg_slot_words,
  input  logic [8:0]                        cfg_groups,
  output logic                              idle,

  // CHUNK JOBS FROM THE ROW SCHEDULER
  input  logic [ENGINES-1:0]                job_valid,
  output logic [ENGINES-1:0]                job_ready,
  input  logic [ENGINES-1:0][4:0]           job_slot,
  input  logic [ENGINES-1:0]                job_above,
  input  logic [ENGINES-1:0]                job_skip,

  // SLOT FREE TO THE REASSEMBLY CONTROLLER
  output logic [ENGINES-1:0]                free_valid,
  output logic [ENGINES-1:0][4:0]           free_slot,

  // BUFFER READ LANES
  output logic [ENGINES-1:0]                read_req,
  output logic [ENGINES-1:0][9:0]           read_addr,
  input  logic [ENGINES-1:0]                read_grant,
  input  logic [ENGINES-1:0]                read_valid,
  input  logic [ENGINES-1:0][127:0]         read_data,

  // ENGINES
  output logic [ENGINES-1:0][2:0]           mw_valid,
  input  logic [ENGINES-1:0][2:0]           mw_ready,
  output logic [ENGINES-1:0][2:0][63:0]     mw_data,
  output logic [ENGINES-1:0]                line_valid,
  input  logic [ENGINES-1:0]                line_ready,
  output logic [ENGINES-1:0]                line_above,
  input  logic [ENGINES-1:0]                group_valid,
  input  logic [ENGINES-1:0][5:0]           group_bits_y,
  input  logic [ENGINES-1:0][5:0]           group_bits_co,
  input  logic [ENGINES-1:0][5:0]           group_bits_cg,
  input  logic [ENGINES-1:0]                parse_done
);

  logic                                     core_run_q;
  logic                                     clear;
  logic [ENGINES-1:0]                       lane_idle;

  assign clear = rst || (core_run && !core_run_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_run_q <= 1'b0;
    end else begin
      core_run_q <= core_run;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_lane
    substream_lane u_lane (
      .clk            (clk),
      .rst            (clear),
      .cfg_slot_words (cfg_slot_words),
      .cfg_groups     (cfg_groups),
      .idle           (lane_idle[e]),
      .job_valid      (job_valid[e]),
      .job_ready      (job_ready[e]),
      .job_slot       (job_slot[e]),
      .job_above      (job_above[e]),
      .job_skip       (job_skip[e]),
      .free_valid     (free_valid[e]),
      .free_slot      (free_slot[e]),
      .read_req       (read_req[e]),
      .read_addr      (read_addr[e]),
      .read_grant     (read_grant[e]),
      .read_valid     (read_valid[e]),
      .read_data      (read_data[e]),
      .mw_valid       (mw_valid[e]),
      .mw_ready       (mw_ready[e]),
      .mw_data        (mw_data[e]),
      .line_valid     (line_valid[e]),
      .line_ready     (line_ready[e]),
      .line_above     (line_above[e]),
      .group_valid    (group_valid[e]),
      .group_bits_y   (group_bits_y[e]),
      .group_bits_co  (group_bits_co[e]),
      .group_bits_cg  (group_bits_cg[e]),
      .parse_done     (parse_done[e])
    );
  end

  assign idle = &lane_idle;

endmodule
