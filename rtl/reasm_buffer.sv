// Four-bank reassembly buffer with one write port and one read lane an engine.
module reasm_buffer #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,

  // WRITE PORT
  input  logic                        write_valid,
  output logic                        write_ready,
  input  logic [9:0]                  write_addr,
  input  logic [127:0]                write_data,

  // READ LANES
  input  logic [LANES-1:0]            read_req,
  input  logic [LANES-1:0][9:0]       read_addr,
  output logic [LANES-1:0]            read_grant,
  output logic [LANES-1:0]            read_valid,
  output logic [LANES-1:0][127:0]     read_data
);

  logic [3:0]                  bank_ce;
  logic [3:0]                  bank_we;
  logic [3:0][7:0]             bank_addr;
  logic [3:0][127:0]           bank_wdata;
  logic [3:0][127:0]           bank_rdata;
  logic [3:0][127:0]           bank_q;            // read data next to the macro pins
  logic [3:0]                  bank_read_d1;
  logic [3:0]                  bank_taken;
  logic                        lane1_first;       // round-robin on a lane conflict
  logic [LANES-1:0]            grant_d1;
  logic [LANES-1:0]            grant_d2;
  logic [LANES-1:0][1:0]       lane_bank_d1;
  logic [LANES-1:0][1:0]       lane_bank_d2;
  logic [LANES-1:0][1:0]       lane_bank_d3;
  logic                        conflict;

  // LANE ARBITRATION
  always_comb begin
    conflict = 1'b0;
    if (LANES > 1) begin
      conflict = read_req[0] && read_req[LANES-1] && (read_addr[0][1:0] == read_addr[LANES-1][1:0]);
    end
    for (int e = 0; e < LANES; e++) begin
      read_grant[e] = read_req[e];
    end
    if (conflict) begin
      read_grant[0] = !lane1_first;
      read_grant[LANES-1] = lane1_first;
    end
  end

  always_comb begin
    bank_taken = 4'b0;
    for (int e = 0; e < LANES; e++) begin
      if (read_req[e]) begin
        bank_taken[read_addr[e][1:0]] = 1'b1;
      end
    end
  end

  // A write waits for any read of its bank, granted or not, so the ready
  // depends only on the lanes' request registers.
  assign write_ready = !bank_taken[write_addr[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane1_first <= 1'b0;
    end else if (conflict) begin
      lane1_first <= !lane1_first;
    end
  end

  // BANK INPUT REGISTERS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
        if (write_valid && write_ready && write_addr[1:0] == 2'(b)) begin
          bank_ce[b] <= 1'b1;
          bank_we[b] <= 1'b1;
        end
        for (int e = 0; e < LANES; e++) begin
          if (read_grant[e] && read_addr[e][1:0] == 2'(b)) begin
            bank_ce[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (write_valid && write_ready && write_addr[1:0] == 2'(b)) begin
        bank_addr[b] <= write_addr[9:2];
        bank_wdata[b] <= write_data;
      end
      for (int e = 0; e < LANES; e++) begin
        if (read_grant[e] && read_addr[e][1:0] == 2'(b)) begin
          bank_addr[b] <= read_addr[e][9:2];
        end
      end
    end
  end

  // MACROS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // READ DATA CAPTURE
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        bank_read_d1[b] <= 1'b0;
      end else begin
        bank_read_d1[b] <= bank_ce[b] && !bank_we[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_read_d1[b]) begin
        bank_q[b] <= bank_rdata[b];
      end
    end
  end

  // LANE RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_d1 <= '0;
      grant_d2 <= '0;
      read_valid <= '0;
    end else begin
      grant_d1 <= read_grant;
      grant_d2 <= grant_d1;
      read_valid <= grant_d2;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LANES; e++) begin
      lane_bank_d1[e] <= read_addr[e][1:0];
      lane_bank_d2[e] <= lane_bank_d1[e];
      lane_bank_d3[e] <= lane_bank_d2[e];
    end
  end

  always_comb begin
    for (int e = 0; e < LANES; e++) begin
      read_data[e] = bank_q[lane_bank_d3[e]];
    end
  end

endmodule
