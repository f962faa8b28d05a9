// Two-stage synchronizer for one bit.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The flow finds these two flops by name to keep the first stage off a
  // scan chain end, so the names must not change.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
