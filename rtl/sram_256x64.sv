// Single-port 256 x 64 memory with its read data registered beside the macro.
module sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata              // valid two cycles after a read command
);

  logic [63:0] macro_data;
  logic        reading;

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else begin
      reading <= ce & ~we;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      rdata <= macro_data;
    end
  end

endmodule
