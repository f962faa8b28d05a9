// Buffer fullness of the line and quantization level of the next group.
module rate_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  input  logic [7:0] target,

  input  logic       update,
  input  logic [5:0] bits_y,
  input  logic [5:0] bits_co,
  input  logic [5:0] bits_cg,

  output logic [2:0] q
);

  logic signed [11:0] fullness;
  logic signed [13:0] sum;
  logic signed [11:0] held;
  logic [2:0]         level;

  assign sum = 14'(fullness) + $signed({8'd0, bits_y}) + $signed({8'd0, bits_co}) + $signed({8'd0, bits_cg}) - $signed({6'd0, target});

  always_comb begin
    if (sum > 14'sd2047) begin
      held = 12'sd2047;
    end else if (sum < -14'sd2048) begin
      held = -12'sd2048;
    end else begin
      held = sum[11:0];
    end
  end

  // q = min(7, F div 64), 0 while F < 0
  always_comb begin
    if (held[11]) begin
      level = 3'd0;
    end else if (held[10:9] != 2'd0) begin
      level = 3'd7;
    end else begin
      level = held[8:6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      fullness <= '0;
      q <= '0;
    end else if (update) begin
      fullness <= held;
      q <= level;
    end
  end

endmodule
