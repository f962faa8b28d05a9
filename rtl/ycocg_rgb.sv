// Converts stitched YCoCg-R pixel pairs to RGB888 and packs the bytes into tx FIFO words.
module ycocg_rgb (
  input  logic         clk,
  input  logic         rst,

  // CONFIGURATION
  input  logic [23:0]  cfg_fill_rgb,
  output logic         idle,

  // FROM THE STITCH
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [51:0]  in_data,
  input  logic         in_fill,
  input  logic         in_end,

  // TX FIFO WRITE SIDE
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [1:0]   wr_kind,
  output logic [63:0]  wr_data
);

  localparam logic [1:0] KIND_PIXELS = 2'd1;

  function automatic logic [7:0] clamp(input logic signed [10:0] value);
    if (value < 0) begin
      return 8'd0;
    end else if (value > 11'sd255) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  // HANDSHAKE
  logic a_valid;
  logic b_valid;
  logic flush;          // the packer still owes the padded last word
  logic c_free;
  logic c_take;
  logic b_take;
  logic a_take;

  assign c_free = !wr_valid || wr_ready;
  assign c_take = b_valid && c_free && !flush;
  assign b_take = a_valid && (!b_valid || c_take);
  assign a_take = in_valid && in_ready;
  assign in_ready = !a_valid || b_take;

  // STAGE A: T AND HALVES OF CO
  logic [1:0]  a_kind;
  logic        a_fill;
  logic        a_end;
  logic [73:0] a_data;    // per pixel t, Cg, Co >> 1, Co - (Co >> 1)
  logic [73:0] a_next;

  logic [73:0] a_pixels;

  for (genvar p = 0; p < 2; p++) begin : g_stage_a
    logic        [7:0] y;
    logic signed [8:0] co;
    logic signed [8:0] cg;
    logic signed [8:0] co_half;
    logic signed [9:0] t;
    logic signed [8:0] co_rest;

    assign y = in_data[26*p+18 +: 8];
    assign co = in_data[26*p+9 +: 9];
    assign cg = in_data[26*p +: 9];
    assign co_half = co >>> 1;
    assign t = $signed({2'b00, y}) - 10'(cg >>> 1);
    assign co_rest = co - co_half;
    assign a_pixels[37*p +: 37] = {t, cg, co_half, co_rest};
  end

  assign a_next = (in_kind == KIND_PIXELS) ? a_pixels : {37'd0, in_data[36:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (a_take) begin
      a_valid <= 1'b1;
    end else if (b_take) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_take) begin
      a_kind <= in_kind;
      a_fill <= in_fill;
      a_end <= in_end;
      a_data <= a_next;
    end
  end

  // STAGE B: RGB BYTES
  logic [1:0]  b_kind;
  logic        b_end;
  logic [47:0] b_data;    // B, G, R of the first pixel in the low bytes
  logic [47:0] b_next;

  logic [47:0] b_pixels;

  for (genvar p = 0; p < 2; p++) begin : g_stage_b
    logic signed [9:0]  t;
    logic signed [8:0]  cg;
    logic signed [8:0]  co_half;
    logic signed [8:0]  co_rest;
    logic signed [10:0] red;
    logic signed [10:0] green;
    logic signed [10:0] blue;

    assign {t, cg, co_half, co_rest} = a_data[37*p +: 37];
    assign green = 11'(cg) + 11'(t);
    assign blue = 11'(t) - 11'(co_half);
    assign red = 11'(t) + 11'(co_rest);
    assign b_pixels[24*p +: 24] = {clamp(red), clamp(green), clamp(blue)};
  end

  always_comb begin
    if (a_kind != KIND_PIXELS) begin
      b_next = a_data[47:0];
    end else if (a_fill) begin
      b_next = {2{cfg_fill_rgb}};
    end else begin
      b_next = b_pixels;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (b_take) begin
      b_valid <= 1'b1;
    end else if (c_take) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_take) begin
      b_kind <= a_kind;
      b_end <= a_end;
      b_data <= b_next;
    end
  end

  // STAGE C: BYTE PACKER
  // A pair is six bytes, so the fill of the partial word is always 0, 2, 4
  // or 6 bytes.
  logic [63:0]  partial;
  logic [1:0]   partial_pairs;   // bytes held, in units of two
  logic [111:0] joined;
  logic [2:0]   joined_pairs;

  assign joined = {48'd0, partial} | ({64'd0, b_data} << (16 * partial_pairs));
  assign joined_pairs = 3'(partial_pairs) + 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      flush <= 1'b0;
      partial_pairs <= '0;
      partial <= '0;
    end else if (flush && c_free) begin
      wr_valid <= 1'b1;
      flush <= 1'b0;
      partial_pairs <= '0;
      partial <= '0;
    end else if (c_take && b_kind != KIND_PIXELS) begin
      wr_valid <= 1'b1;
      partial_pairs <= '0;
      partial <= '0;
    end else if (c_take && joined_pairs >= 3'd4) begin
      wr_valid <= 1'b1;
      flush <= b_end && joined_pairs != 3'd4;
      partial_pairs <= 2'(joined_pairs - 3'd4);
      partial <= {16'd0, joined[111:64]};
    end else if (c_take) begin
      wr_valid <= b_end;
      partial_pairs <= b_end ? 2'd0 : 2'(joined_pairs);
      partial <= b_end ? 64'd0 : joined[63:0];
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush && c_free) begin
      wr_kind <= KIND_PIXELS;
      wr_data <= partial;
    end else if (c_take && b_kind != KIND_PIXELS) begin
      wr_kind <= b_kind;
      wr_data <= {27'd0, b_data[36:0]};
    end else if (c_take && (joined_pairs >= 3'd4 || b_end)) begin
      wr_kind <= KIND_PIXELS;
      wr_data <= joined[63:0];
    end
  end

  assign idle = !a_valid && !b_valid && !wr_valid && !flush && partial_pairs == 2'd0;

endmodule
