// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,    // port reset, active low
  input  logic scan_mode,
  output logic rst          // domain reset, active high
);

  logic release_stage1;
  logic release_stage2;

  // These are the only flops with an asynchronous reset. They stay off the
  // scan chains, and scan_mode hands the reset to the tester.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  assign rst = scan_mode ? ~rst_n_in : ~release_stage2;

endmodule
