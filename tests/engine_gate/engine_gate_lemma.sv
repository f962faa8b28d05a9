// Slice engine on a free-running clock with the macros' read data free, for the proof that its
// registers hold while its clock request is low.
module engine_gate_lemma (
  input  logic             clk,
  input  logic             rst,
  input  logic [8:0]       cfg_groups,
  input  logic [7:0]       cfg_rc_target,
  input  logic             line_valid,
  input  logic             line_above,
  input  logic [2:0]       mw_valid,
  input  logic [2:0][63:0] mw_data,
  input  logic             pix_ready,
  output logic             line_ready,
  output logic [2:0]       mw_ready,
  output logic             group_valid,
  output logic [5:0]       group_bits_y,
  output logic [5:0]       group_bits_co,
  output logic [5:0]       group_bits_cg,
  output logic             parse_done,
  output logic             pix_valid,
  output logic [25:0]      pix_data,
  output logic             pix_last,
  output logic             idle,
  output logic             clock_request
);

  slice_engine u_engine (.*);

  // START
  // Every run begins in reset, as the block's does.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // The hold check of every flip-flop is enabled by this.
  (* keep *) logic gate_closed;

  assign gate_closed = !clock_request;

endmodule
