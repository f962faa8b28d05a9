// Four-state SRAM models with the kit's pins that overwrite on a write.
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
        // The kit's models OR the word into the old one, which keeps the power-up X in every 0 bit.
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
