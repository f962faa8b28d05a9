// Bit parser of one substream, fed with 64-bit muxwords most significant bit first.
module vlc_decoder #(
  parameter bit LUMA = 1'b0,
  parameter int RW = LUMA ? 9 : 10        // residual width
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          clear,
  input  logic          fetch,             // muxwords may be taken

  // MUXWORDS
  input  logic          mw_valid,
  output logic          mw_ready,
  input  logic [63:0]   mw_data,

  // STEPS
  output logic          header_ok,
  output logic          residual_ok,
  input  logic          header_go,
  input  logic          residual_go,

  // HEADER
  output logic          mode,              // luma only, 1 for history
  output logic [14:0]   indices,
  output logic [5:0]    bits,              // of the last header step's group

  // RESIDUALS OF THE LAST RESIDUAL STEP
  output logic [3*RW-1:0] residuals        // pixel 0 in the low field
);

  localparam int SIZE_MAX = RW;
  localparam int PREFIX_MAX = 2 * SIZE_MAX;
  localparam int HEADER_MAX = LUMA ? PREFIX_MAX + 2 : PREFIX_MAX + 1;
  localparam int WINDOW = 3 * RW;          // widest step

  // BIT BUFFER
  logic [63:0] word0;
  logic [63:0] word1;
  logic        full0;
  logic        full1;
  logic [5:0]  offset;                     // bits of word0 already used
  logic [WINDOW+62:0] span;
  logic [WINDOW-1:0]  window;

  assign span = {word0, word1[63 -: WINDOW-1]};
  assign window = WINDOW'(span >> (6'd63 - offset));

  // HEADER
  logic [PREFIX_MAX-1:0] prefix;
  logic [4:0]            ones;
  logic [4:0]            header_length;
  logic [3:0]            predicted_size;
  logic signed [5:0]     size_wide;
  logic [3:0]            size_next;
  logic [3:0]            size;

  if (LUMA) begin : luma_prefix
    assign mode = window[WINDOW-1];
    assign prefix = window[WINDOW-2 -: PREFIX_MAX];
  end else begin : chroma_prefix
    assign mode = 1'b0;
    assign prefix = window[WINDOW-1 -: PREFIX_MAX];
  end

  assign indices = window[WINDOW-2 -: 15];

  // An all-ones prefix only comes from a corrupt chunk; it is cut at the
  // longest legal prefix so that a group never outgrows the window.
  always_comb begin
    ones = 5'(PREFIX_MAX);
    for (int i = 0; i < PREFIX_MAX; i++) begin
      if (!prefix[i]) begin
        ones = 5'(PREFIX_MAX - 1 - i);
      end
    end
  end

  always_comb begin
    if (mode) begin
      header_length = 5'd16;
    end else if (LUMA) begin
      header_length = ones + 5'd2;
    end else begin
      header_length = ones + 5'd1;
    end
  end

  // s = ps + z/2 for even z, ps - (z+1)/2 for odd z
  always_comb begin
    if (ones[0]) begin
      size_wide = $signed({2'b0, predicted_size}) - $signed({2'b0, ones[4:1]}) - 6'sd1;
    end else begin
      size_wide = $signed({2'b0, predicted_size}) + $signed({2'b0, ones[4:1]});
    end
  end

  always_comb begin
    if (size_wide < 6'sd0) begin
      size_next = 4'd0;
    end else if (size_wide > 6'(SIZE_MAX)) begin
      size_next = 4'(SIZE_MAX);
    end else begin
      size_next = size_wide[3:0];
    end
  end

  // Group sizes and residual fields come from registers taken at the step,
  // which keeps the bit window off the paths to the report and the queue.
  logic       group_history;
  logic [4:0] group_header;

  always_ff @(posedge clk) begin
    if (header_go) begin
      group_history <= mode;
      group_header <= header_length;
    end
  end

  always_comb begin
    if (group_history) begin
      bits = 6'd16;
    end else begin
      bits = 6'(group_header) + 6'(size) * 6'd3;
    end
  end

  // RESIDUALS
  logic [4:0]        residual_length;
  logic [3*RW-1:0]   fields;
  logic [3:0]        field_size;

  assign residual_length = 5'(size) * 5'd3;

  always_ff @(posedge clk) begin
    if (residual_go) begin
      fields <= window;
      field_size <= size;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : field
    logic signed [RW-1:0] top;

    assign top = RW'((fields << (5'(field_size) * 5'(k))) >> (2 * RW));

    always_comb begin
      if (field_size == 4'd0) begin
        residuals[k*RW +: RW] = '0;
      end else begin
        residuals[k*RW +: RW] = top >>> (4'(RW) - field_size);
      end
    end
  end

  // STEP CHECKS
  // A header step waits for the longest legal header, which the request
  // model always delivers; a residual step waits for exactly its bits.
  assign header_ok = full1 | (full0 & (offset <= 6'(64 - HEADER_MAX)));
  assign residual_ok = full1 | (full0 & ({1'b0, offset} + 7'(residual_length) <= 7'd64)) | (size == 4'd0);

  // CONSUME AND REFILL
  logic [4:0] used;
  logic [6:0] total;
  logic       spill;                       // word0 is used up
  logic       keep0;                       // word0 still holds bits after the step
  logic       take;

  always_comb begin
    if (header_go) begin
      used = header_length;
    end else if (residual_go) begin
      used = residual_length;
    end else begin
      used = 5'd0;
    end
  end

  assign total = {1'b0, offset} + 7'(used);
  assign spill = total[6];
  assign keep0 = spill ? full1 : full0;
  assign mw_ready = fetch & ~full1;
  assign take = mw_valid & mw_ready;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      full0 <= 1'b0;
      full1 <= 1'b0;
      offset <= '0;
    end else begin
      full0 <= keep0 | take;
      full1 <= (full1 & ~spill) | (take & keep0);
      offset <= total[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take & ~keep0) begin
      word0 <= mw_data;
    end else if (spill) begin
      word0 <= word1;
    end
  end

  always_ff @(posedge clk) begin
    if (take & keep0) begin
      word1 <= mw_data;
    end
  end

  // SIZES
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      predicted_size <= '0;
    end else if (header_go & ~mode) begin
      predicted_size <= size_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header_go) begin
      size <= size_next;
    end
  end

endmodule
