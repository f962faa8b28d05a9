// Request and acknowledge transfer of a block of status bits and events.
module status_sync #(
  parameter int WIDTH  = 16,
  parameter int EVENTS = 1,
  parameter int EVENT_BITS = (EVENTS > 0) ? EVENTS : 1
) (
  // SOURCE SIDE
  input  logic              src_clk,
  input  logic              src_rst,
  input  logic              src_peer_rst,   // destination reset seen on src_clk
  input  logic [WIDTH-1:0]  src_level,
  input  logic [EVENT_BITS-1:0] src_event,  // unused when EVENTS is 0

  // DESTINATION SIDE
  input  logic              dst_clk,
  input  logic              dst_rst,
  input  logic              dst_peer_rst,   // source reset seen on dst_clk
  output logic [WIDTH-1:0]  dst_level,
  output logic [EVENT_BITS-1:0] dst_event
);

  logic              src_req;
  logic              src_ack_seen;
  logic              src_reset;
  logic              send;
  logic [WIDTH-1:0]  hold_level;

  logic              dst_ack;
  logic              dst_req_seen;
  logic              dst_reset;
  logic              take;

  // SOURCE
  assign src_reset = src_rst | src_peer_rst;
  assign send = !src_reset && (src_req == src_ack_seen);

  sync_cell u_ack_sync (
    .clk (src_clk),
    .d   (dst_ack),
    .q   (src_ack_seen)
  );

  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      src_req <= 1'b0;
    end else if (send) begin
      src_req <= ~src_req;
    end
  end

  // The hold register has no reset. Both sides are held in reset together,
  // so the destination only samples it after a fresh request.
  always_ff @(posedge src_clk) begin
    if (send) begin
      hold_level <= src_level;
    end
  end

  // DESTINATION
  assign dst_reset = dst_rst | dst_peer_rst;
  assign take = !dst_reset && (dst_req_seen != dst_ack);

  sync_cell u_req_sync (
    .clk (dst_clk),
    .d   (src_req),
    .q   (dst_req_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      dst_ack <= 1'b0;
    end else if (take) begin
      dst_ack <= ~dst_ack;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_level <= '0;
    end else if (take) begin
      dst_level <= hold_level;
    end
  end

  // EVENTS
  // An event stays pending at the source until a transfer carries it, and
  // pulses once at the destination.
  if (EVENTS > 0) begin : g_events
    logic [EVENTS-1:0] pending_event;
    logic [EVENTS-1:0] hold_event;

    always_ff @(posedge src_clk) begin
      if (src_reset || send) begin
        pending_event <= '0;
      end else begin
        pending_event <= pending_event | src_event;
      end
    end

    always_ff @(posedge src_clk) begin
      if (send) begin
        hold_event <= pending_event | src_event;
      end
    end

    always_ff @(posedge dst_clk) begin
      if (dst_reset) begin
        dst_event <= '0;
      end else begin
        dst_event <= take ? hold_event : '0;
      end
    end
  end else begin : g_no_events
    assign dst_event = '0;
  end

endmodule
