// Indexed-colour history of 32 pixels, entry 0 being the left neighbour.
module ich_history (
  input  logic        clk,
  input  logic        clear,

  // ENTRY 0 AND THE PIXEL IN THE LOOP
  input  logic [25:0] front,
  input  logic        loop_valid,
  input  logic        loop_history,
  input  logic [4:0]  loop_index,
  input  logic        commit,

  // LOOKUP FOR THE NEXT PIXEL
  input  logic [4:0]  lookup_index,
  output logic [25:0] lookup_value
);

  localparam logic [25:0] ZERO = {8'd0, 9'h100, 9'h100};

  logic [30:0][25:0] stored;             // entries 1 to 31
  logic [31:0][25:0] entry;
  logic [31:1]       moves;
  logic              step_back;
  logic [4:0]        source;

  assign entry = {stored, front};

  // UPDATE
  // A pixel of prediction mode pushes every entry back; a history pixel
  // pushes back only the entries in front of the one it took.
  for (genvar j = 1; j < 32; j++) begin : update
    assign moves[j] = ~loop_history | (5'(j) <= loop_index);

    always_ff @(posedge clk) begin
      if (clear) begin
        stored[j-1] <= ZERO;
      end else if (commit & moves[j]) begin
        stored[j-1] <= entry[j-1];
      end
    end
  end

  // LOOKUP
  // The pixel in the loop has not been committed yet, so the next pixel's
  // index is moved through that pixel's update instead of waiting for it.
  assign step_back = loop_valid & (~loop_history | (lookup_index <= loop_index));
  assign source = lookup_index - {4'd0, step_back};
  assign lookup_value = entry[source];

endmodule
