// Asynchronous FIFO of byte words and line markers from the core to the packetizer.
module tx_fifo #(
  parameter int DEPTH = 8
) (
  // WRITE SIDE
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_peer_rst,   // ppi reset seen on wr_clk
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [1:0]   wr_kind,
  input  logic [63:0]  wr_data,

  // READ SIDE
  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         rd_peer_rst,   // core reset seen on rd_clk
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [1:0]   rd_kind,
  output logic [63:0]  rd_data,
  output logic         rd_abort,      // pulse as the core reset is seen
  output logic         rd_empty
);

  localparam int ADDR = $clog2(DEPTH);

  logic [65:0]   storage [DEPTH];

  logic          wr_reset;
  logic [2:0]    wr_reset_age;
  logic          write;
  logic [ADDR:0] wr_count;
  logic [ADDR:0] wr_ptr;
  logic [ADDR:0] wr_ptr_next;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] rd_gray_seen;
  logic [ADDR:0] rd_ptr_seen;

  logic          rd_reset;
  logic          available;
  logic          load;
  logic [ADDR:0] rd_ptr;
  logic [ADDR:0] rd_ptr_next;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] wr_gray_seen;
  logic [ADDR:0] wr_ptr_seen;
  logic          core_reset_held;

  function automatic logic [ADDR:0] gray_to_binary(input logic [ADDR:0] gray);
    logic [ADDR:0] binary;
    binary[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i <= ADDR; i++) begin : g_sync
    sync_cell u_rd_gray_sync (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_seen[i])
    );
    sync_cell u_wr_gray_sync (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_seen[i])
    );
  end

  // WRITE SIDE
  // Writes stop at once in a reset, but the write pointer returns to zero
  // only three cycles later. The read side then sees the reset before the
  // pointer jump, so it never takes a stale entry.
  assign wr_reset = wr_rst || wr_peer_rst;
  assign rd_ptr_seen = gray_to_binary(rd_gray_seen);
  assign write = wr_valid && wr_ready && !wr_reset;
  assign wr_ptr_next = wr_ptr + 1'b1;
  assign wr_count = (wr_ptr - rd_ptr_seen) + {{ADDR{1'b0}}, write};

  // Ready is registered. The entries the read side frees show up one cycle
  // late, and the count after this cycle's write never overstates the room.
  always_ff @(posedge wr_clk) begin
    wr_ready <= wr_reset || wr_count < (ADDR + 1)'(DEPTH);
  end

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_reset_age <= {wr_reset_age[1:0], 1'b1};
    end else begin
      wr_reset_age <= '0;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_reset && wr_reset_age[2]) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      storage[wr_ptr[ADDR-1:0]] <= {wr_kind, wr_data};
    end
  end

  // READ SIDE
  assign rd_reset = rd_rst || rd_peer_rst;
  assign wr_ptr_seen = gray_to_binary(wr_gray_seen);
  assign available = rd_ptr != wr_ptr_seen;
  assign load = available && !rd_reset && (!rd_valid || rd_ready);
  assign rd_ptr_next = rd_ptr + 1'b1;
  assign rd_empty = !available && !rd_valid;

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else if (load) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) begin
      {rd_kind, rd_data} <= storage[rd_ptr[ADDR-1:0]];
    end
  end

  // The abort is not registered, so the packetizer can pad a cut line from
  // the first cycle the FIFO is dropped.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      core_reset_held <= 1'b0;
    end else begin
      core_reset_held <= rd_peer_rst;
    end
  end

  assign rd_abort = rd_peer_rst && !core_reset_held && !rd_rst;

endmodule
