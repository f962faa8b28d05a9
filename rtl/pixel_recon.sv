// Pixel reconstruction with a one-cycle recurrence through the left neighbour.
module pixel_recon (
  input  logic        clk,
  input  logic        rst,

  // PIXEL REQUESTS
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,          // pixel 0 of the line
  input  logic        in_last,
  input  logic        in_above,          // the line above is held
  input  logic        in_history,        // group in history mode
  input  logic [4:0]  in_index,
  input  logic [28:0] in_residual,       // Y [28:20], Co [19:10], Cg [9:0]
  input  logic [2:0]  in_q,
  input  logic [25:0] in_b,              // pixel above, zero on the first line
  input  logic [25:0] in_c,              // pixel above and to the left

  // HISTORY
  output logic [4:0]  lookup_index,
  input  logic [25:0] lookup_value,
  output logic        loop_valid,
  output logic        loop_history,
  output logic [4:0]  loop_index,
  output logic [25:0] front,
  output logic        commit,

  // RESULTS
  input  logic        out_hold,
  output logic        out_valid,
  output logic        out_last,
  output logic [25:0] out_data,
  output logic [2:0]  activity           // pixels in the prepare and loop stages and at the output
);

  // Co and Cg are carried in offset binary (sign bit inverted), so every
  // component compares and clamps as an unsigned number.
  localparam logic [25:0] ZERO = {8'd0, 9'h100, 9'h100};
  localparam logic [25:0] FIRST_LEFT = {8'd128, 9'h100, 9'h100};

  // PREPARE STAGE
  logic        prep_valid;
  logic        prep_first;
  logic        prep_last;
  logic        prep_above;
  logic        prep_history;
  logic [4:0]  prep_index;
  logic [25:0] prep_b;
  logic [25:0] prep_c;

  // LOOP STAGE
  logic        loop_first;
  logic        loop_last;
  logic        loop_front;               // history index 0 names the left pixel
  logic [25:0] loop_stored;              // history entry, index 1 and up
  logic [25:0] left;
  logic [25:0] predicted;
  logic [25:0] result;

  logic        load_prep;
  logic        load_loop;

  assign commit = loop_valid & ~out_hold;
  assign load_loop = prep_valid & (~loop_valid | commit);
  assign in_ready = ~prep_valid | load_loop;
  assign load_prep = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
    end else if (in_ready) begin
      prep_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_prep) begin
      prep_first <= in_first;
      prep_last <= in_last;
      prep_above <= in_above;
      prep_history <= in_history;
      prep_index <= in_index;
      prep_b <= in_b;
      prep_c <= in_c;
    end
  end

  // COMPONENT DATAPATHS
  for (genvar k = 0; k < 3; k++) begin : component
    localparam int W = (k == 0) ? 8 : 9;
    localparam int P = (k == 0) ? 18 : ((k == 1) ? 9 : 0);
    localparam int R = (k == 0) ? 20 : ((k == 1) ? 10 : 0);
    localparam logic signed [W+7:0] LIMIT = 2 ** W;
    localparam logic [W-1:0] TOP = {W{1'b1}};

    // residual shift, held to +-2^W, beyond which the range clamp decides alone
    logic signed [W:0]   residual;
    logic signed [W+7:0] shifted;
    logic signed [W+1:0] scaled;

    assign residual = in_residual[R +: W+1];
    assign shifted = (W+8)'(residual) <<< in_q;

    always_comb begin
      if (shifted > LIMIT) begin
        scaled = LIMIT[W+1:0];
      end else if (shifted < -LIMIT) begin
        scaled = -LIMIT[W+1:0];
      end else begin
        scaled = shifted[W+1:0];
      end
    end

    logic signed [W+1:0] prep_scaled;

    always_ff @(posedge clk) begin
      if (load_prep) begin
        prep_scaled <= scaled;
      end
    end

    // neighbour terms ahead of the loop
    logic [W-1:0]        above;
    logic [W-1:0]        above_left;
    logic signed [W:0]   gradient;
    logic signed [W+1:0] gradient_scaled;
    logic signed [W+1:0] above_scaled;
    logic [W-1:0]        above_value;

    assign above = prep_b[P +: W];
    assign above_left = prep_c[P +: W];
    assign gradient = $signed({1'b0, above}) - $signed({1'b0, above_left});
    assign gradient_scaled = (W+2)'(gradient) + prep_scaled;
    assign above_scaled = $signed({2'b0, above}) + prep_scaled;

    always_comb begin
      if (above_scaled[W+1]) begin
        above_value = '0;
      end else if (above_scaled[W]) begin
        above_value = TOP;
      end else begin
        above_value = above_scaled[W-1:0];
      end
    end

    logic [W-1:0]        loop_b;
    logic [W-1:0]        loop_c;
    logic                loop_falling;   // b - c < 0
    logic signed [W+1:0] loop_scaled;
    logic signed [W+1:0] loop_gradient;
    logic [W-1:0]        loop_above;

    always_ff @(posedge clk) begin
      if (load_loop) begin
        loop_b <= above;
        loop_c <= above_left;
        loop_falling <= gradient[W];
        loop_scaled <= prep_scaled;
        loop_gradient <= gradient_scaled;
        loop_above <= above_value;
      end
    end

    // RECURRENCE
    // The median of a, b and a + b - c is a when a is beyond b on the far
    // side from c, b when a lies between b and c, else a + b - c. The sum
    // with the gradient can wrap when it is not chosen; when it is chosen
    // a + b - c lies between a and b, so the sum fits.
    logic [W-1:0]        a;
    logic signed [W+1:0] sum_left;
    logic signed [W+1:0] sum_gradient;
    logic [W-1:0]        value_left;
    logic [W-1:0]        value_gradient;
    logic                below_b;
    logic                below_c;
    logic                take_left;
    logic                take_above;
    logic [W-1:0]        value;

    assign a = left[P +: W];
    assign sum_left = $signed({2'b0, a}) + loop_scaled;
    assign sum_gradient = $signed({2'b0, a}) + loop_gradient;
    assign below_b = a < loop_b;
    assign below_c = a < loop_c;
    assign take_left = below_b ~^ loop_falling;
    assign take_above = below_c ~^ loop_falling;

    always_comb begin
      if (sum_left[W+1]) begin
        value_left = '0;
      end else if (sum_left[W]) begin
        value_left = TOP;
      end else begin
        value_left = sum_left[W-1:0];
      end
    end

    always_comb begin
      if (sum_gradient[W+1]) begin
        value_gradient = '0;
      end else if (sum_gradient[W]) begin
        value_gradient = TOP;
      end else begin
        value_gradient = sum_gradient[W-1:0];
      end
    end

    always_comb begin
      if (take_left) begin
        value = value_left;
      end else if (take_above) begin
        value = loop_above;
      end else begin
        value = value_gradient;
      end
    end

    assign predicted[P +: W] = value;
  end

  always_comb begin
    if (!loop_history) begin
      result = predicted;
    end else if (loop_front) begin
      result = left;
    end else begin
      result = loop_stored;
    end
  end

  // LOOP CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_valid <= 1'b0;
    end else if (load_loop) begin
      loop_valid <= 1'b1;
    end else if (commit) begin
      loop_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_loop) begin
      loop_first <= prep_first;
      loop_last <= prep_last;
      loop_history <= prep_history;
      loop_index <= prep_index;
      loop_front <= prep_history & (prep_index == 5'd0) & ~prep_first;
    end
  end

  always_ff @(posedge clk) begin
    if (load_loop) begin
      if (prep_first) begin
        loop_stored <= ZERO;
      end else begin
        loop_stored <= lookup_value;
      end
    end
  end

  // The left register takes the first pixel's start value only while the
  // loop is empty, so the commit path keeps a single mux.
  always_ff @(posedge clk) begin
    if (commit) begin
      left <= result;
    end else if (load_loop & prep_first) begin
      if (prep_above) begin
        left <= prep_b;
      end else begin
        left <= FIRST_LEFT;
      end
    end
  end

  // HISTORY LOOKUP
  assign lookup_index = prep_index;

  always_comb begin
    if (loop_valid & loop_first) begin
      front = ZERO;
    end else begin
      front = left;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= commit;
      out_last <= commit & loop_last;
    end
  end

  assign out_data = left;
  assign activity = {prep_valid, loop_valid, out_valid};

endmodule
