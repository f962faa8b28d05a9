// Small synchronous FIFO with flush for the balance FIFOs of the demultiplexer.
module muxword_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,
  input  logic                      push,
  input  logic [WIDTH-1:0]          push_data,
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [WIDTH-1:0]          out_data,
  output logic [$clog2(DEPTH):0]    count
);

  localparam int AW = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0]      mem;
  logic [AW-1:0]                    wr;
  logic [AW-1:0]                    rd;
  logic                             pop;

  assign out_valid = count != '0;
  assign out_data = mem[rd];
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      wr <= '0;
      rd <= '0;
      count <= '0;
    end else begin
      if (push) begin
        wr <= wr + AW'(1);
      end
      if (pop) begin
        rd <= rd + AW'(1);
      end
      count <= count + (AW + 1)'(push) - (AW + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      mem[wr] <= push_data;
    end
  end

endmodule
