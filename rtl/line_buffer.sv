// Line memory that reads out the line above while the current line is written over it.
module line_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        above,
  input  logic [9:0]  last_pixel,

  // LINE ABOVE
  output logic        read_valid,
  input  logic        read_ready,
  output logic [25:0] read_data,

  // CURRENT LINE
  input  logic        write_valid,
  input  logic [25:0] write_data,

  output logic [8:0]  activity           // reads, macro commands and returns in progress
);

  // Pixel pair p is word p div 2 of macro p mod 2, pixel 2p in bits 25 to 0.
  localparam int DEPTH = 4;

  logic [8:0]  last_pair;

  assign last_pair = last_pixel[9:1];

  // WRITE SIDE
  logic        write_half;
  logic [25:0] write_first;
  logic [8:0]  write_pair;
  logic        write_pair_done;
  logic [51:0] write_word;
  logic [1:0]  write_go;

  // The last pair of an odd line has one pixel, which is written to both halves.
  assign write_pair_done = write_half | ((write_pair == last_pair) & ~last_pixel[0]);
  assign write_word = {write_data, write_half ? write_first : write_data};
  assign write_go[0] = write_valid & write_pair_done & ~write_pair[0];
  assign write_go[1] = write_valid & write_pair_done & write_pair[0];

  always_ff @(posedge clk) begin
    if (rst | start) begin
      write_half <= 1'b0;
      write_pair <= '0;
    end else if (write_valid) begin
      write_half <= ~write_pair_done;
      if (write_pair_done) begin
        write_pair <= write_pair + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid & ~write_half) begin
      write_first <= write_data;
    end
  end

  // READ REQUESTS
  logic        reading;
  logic [8:0]  read_pair;
  logic [2:0]  reserved;                  // pairs requested and not yet used
  logic        read_request;
  logic [1:0]  read_go;
  logic        read_pop;

  assign read_request = reading & (reserved != 3'(DEPTH));
  assign read_go[0] = read_request & ~read_pair[0] & ~write_go[0];
  assign read_go[1] = read_request & read_pair[0] & ~write_go[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_pair <= '0;
    end else if (start) begin
      reading <= above;
      read_pair <= '0;
    end else if (read_go != 2'd0) begin
      reading <= read_pair != last_pair;
      read_pair <= read_pair + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(read_go != 2'd0) - 3'(read_pop);
    end
  end

  // MACROS
  logic [1:0]       command_enable;
  logic [1:0]       command_write;
  logic [1:0][7:0]  command_address;
  logic [1:0][51:0] command_data;
  logic [1:0][63:0] macro_data;

  for (genvar m = 0; m < 2; m++) begin : bank
    always_ff @(posedge clk) begin
      if (rst) begin
        command_enable[m] <= 1'b0;
        command_write[m] <= 1'b0;
      end else begin
        command_enable[m] <= write_go[m] | read_go[m];
        command_write[m] <= write_go[m];
      end
    end

    always_ff @(posedge clk) begin
      if (write_go[m]) begin
        command_address[m] <= write_pair[8:1];
      end else if (read_go[m]) begin
        command_address[m] <= read_pair[8:1];
      end
    end

    always_ff @(posedge clk) begin
      if (write_go[m]) begin
        command_data[m] <= write_word;
      end
    end

    sram_256x64 u_sram (
      .clk   (clk),
      .rst   (rst),
      .ce    (command_enable[m]),
      .we    (command_write[m]),
      .addr  (command_address[m]),
      .wdata ({12'd0, command_data[m]}),
      .rdata (macro_data[m])
    );
  end

  // READ RETURN
  // Reads return in request order, three cycles after the command register.
  logic [2:0] return_valid;
  logic [2:0] return_bank;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_go != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    return_bank <= {return_bank[1:0], read_go[1]};
  end

  // The bank bits shift on every edge, so they keep the clock until the last read is home.
  assign activity = {reading, command_enable, return_valid, return_bank};

  // PAIR QUEUE
  logic [DEPTH-1:0][51:0] pairs;
  logic [1:0]             pair_write;
  logic [1:0]             pair_read;
  logic [2:0]             pair_count;
  logic                   read_half;
  logic [51:0]            head;

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      pairs[pair_write] <= macro_data[return_bank[2]][51:0];
    end
  end

  assign head = pairs[pair_read];
  assign read_valid = pair_count != 3'd0;
  assign read_data = read_half ? head[51:26] : head[25:0];
  assign read_pop = read_valid & read_ready & read_half;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      pair_write <= '0;
      pair_read <= '0;
      pair_count <= '0;
      read_half <= 1'b0;
    end else begin
      pair_write <= pair_write + 2'(return_valid[2]);
      pair_read <= pair_read + 2'(read_pop);
      pair_count <= pair_count + 3'(return_valid[2]) - 3'(read_pop);
      if (read_valid & read_ready) begin
        read_half <= ~read_half;
      end
    end
  end

  // CHECKS
  // A write command is only ever set with its enable, so with no activity neither macro is selected.
  always_comb begin
    if (!rst && activity == '0) begin
      assert (command_enable == 2'd0 && command_write == 2'd0)
        else $error("line buffer selects a macro with no activity");
    end
  end

endmodule
