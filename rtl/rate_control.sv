// Buffer fullness of the line and quantization level of the next group.
module rate_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  input  logic [7:0] target,

  // GROUP SIZES, FROM REGISTERS
  input  logic       update,
  input  logic [5:0] bits_y,
  input  logic [5:0] bits_co,
  input  logic [5:0] bits_cg,

  // LEVEL OF THE NEXT GROUP
  output logic       level_valid,       // two cycles after update
  output logic [2:0] level,
  output logic [1:0] activity           // an update still on its way to the level
);

  logic               delta_valid;
  logic signed [9:0]  delta;             // group bits less the target
  logic signed [9:0]  group_delta;
  logic signed [11:0] fullness;
  logic signed [12:0] sum;
  logic signed [11:0] held;

  // GROUP DELTA
  assign group_delta = $signed({4'd0, bits_y}) + $signed({4'd0, bits_co}) + $signed({4'd0, bits_cg})
                     - $signed({2'd0, target});

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      delta <= group_delta;
    end
  end

  // FULLNESS
  assign sum = $signed({fullness[11], fullness}) + $signed({{3{delta[9]}}, delta});

  always_comb begin
    if (sum > 13'sd2047) begin
      held = 12'sd2047;
    end else if (sum < -13'sd2048) begin
      held = -12'sd2048;
    end else begin
      held = sum[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      fullness <= '0;
      level_valid <= 1'b0;
    end else begin
      level_valid <= delta_valid;
      if (delta_valid) begin
        fullness <= held;
      end
    end
  end

  assign activity = {delta_valid, level_valid};

  // LEVEL
  // q = min(7, F div 64), 0 while F < 0
  always_comb begin
    if (fullness[11]) begin
      level = 3'd0;
    end else if (fullness[10:9] != 2'd0) begin
      level = 3'd7;
    end else begin
      level = fullness[8:6];
    end
  end

endmodule
