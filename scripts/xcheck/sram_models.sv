// Four-state SRAM models that overwrite on a write.
// The kit's models OR each write into the old word, so a word written over the power-up X keeps X in
// every bit written as 0. These keep the kit's pins, the unknown read data while the macro is not
// selected, and the loss of the whole array on an unknown write enable or address.
module xcheck_sram #(
  parameter int BITS = 128
) (
  output logic [BITS-1:0] rd_out,
  input  logic [7:0]      addr_in,
  input  logic            we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic            clk,
  input  logic            ce_in
);

  logic [BITS-1:0] mem [256];

  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        $error("xcheck: %m selected with write enable %b and address %h", we_in, addr_in);
        foreach (mem[i]) mem[i] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  xcheck_sram #(.BITS(128)) u_model (.*);
endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  xcheck_sram #(.BITS(64)) u_model (.*);
endmodule
