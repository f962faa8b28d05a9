// Behavioural model of the 256 x 64 macro for unit tests, with plain write-over.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A cycle without a read leaves garbage on the outputs, as the macro does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 64'hDEAD_BEEF_DEAD_BEEF;
    end
  end

endmodule
