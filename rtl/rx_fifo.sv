// Asynchronous FIFO of fragment words from the listener to the core.
module rx_fifo #(
  parameter int DEPTH = 8
) (
  // WRITE SIDE
  input  logic                     wr_clk,
  input  logic                     wr_rst,
  input  logic                     wr_peer_rst,   // core reset seen on wr_clk
  input  logic                     wr_valid,
  input  logic [1:0]               wr_kind,
  input  logic [127:0]             wr_data,
  output logic [$clog2(DEPTH):0]   wr_room,

  // READ SIDE
  input  logic                     rd_clk,
  input  logic                     rd_rst,
  input  logic                     rd_peer_rst,   // rx reset seen on rd_clk
  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic [1:0]               rd_kind,
  output logic [127:0]             rd_data,
  output logic                     rd_abort,
  output logic                     rd_empty
);

  localparam int ADDR = $clog2(DEPTH);

  logic [129:0]  storage [DEPTH];

  logic          wr_reset;
  logic          write;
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
  logic          peer_reset_seen;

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
  assign wr_reset = wr_rst | wr_peer_rst;
  assign rd_ptr_seen = gray_to_binary(rd_gray_seen);
  assign wr_room = (ADDR + 1)'(DEPTH) - (wr_ptr - rd_ptr_seen);
  assign write = wr_valid && !wr_reset && (wr_room != '0);
  assign wr_ptr_next = wr_ptr + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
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
  assign rd_reset = rd_rst | rd_peer_rst;
  assign available = (rd_ptr != wr_ptr_seen);
  assign load = available && !rd_reset && (!rd_valid || rd_ready);
  assign rd_ptr_next = rd_ptr + 1'b1;
  assign rd_empty = !available && !rd_valid;

  // The write pointer is converted from Gray a cycle after the synchronizer,
  // to keep the conversion off the 850 MHz load path.
  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      wr_ptr_seen <= '0;
    end else begin
      wr_ptr_seen <= gray_to_binary(wr_gray_seen);
    end
  end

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

  // ABORT AFTER A WRITE-SIDE RESET
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      peer_reset_seen <= 1'b0;
      rd_abort <= 1'b0;
    end else begin
      peer_reset_seen <= rd_peer_rst;
      rd_abort <= rd_peer_rst && !peer_reset_seen;
    end
  end

endmodule
