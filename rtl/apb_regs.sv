// APB registers: configuration, status, counters and interrupt.
module apb_regs #(
  parameter int ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst,

  // APB4 COMPLETER
  input  logic [11:2]  paddr,               // byte address, word aligned
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // CONFIGURATION
  output logic         reg_enable,
  output logic [3:0]   reg_stream_enable,
  output logic [10:0]  reg_slice_width,
  output logic [11:0]  reg_rows,
  output logic [2:0]   reg_slice_height,
  output logic [12:0]  reg_chunk_bytes,
  output logic [12:0]  reg_frag_bytes,
  output logic [7:0]   reg_rc_target,
  output logic [23:0]  reg_line_period,
  output logic [23:0]  reg_fill_rgb,
  output logic [255:0] reg_stream_id,       // entry n in bits 64n+63:64n

  // DOMAIN STATE
  input  logic         rx_stopped,          // rx_clk
  input  logic         core_stopped,        // core_clk
  input  logic         ppi_stopped,         // ppi_clk
  input  logic [63:0]  rx_status,           // CNT_RX_FRAGMENTS in 15:0 up to CNT_SEQ_GAPS
  input  logic         rx_irq_event,
  input  logic [135:0] core_status,         // CNT_LATE in 15:0 up to CNT_RESYNC, synced, locked
  input  logic [4:0]   core_irq_events,     // window, slot, incomplete, lock lost, malformed
  input  logic [47:0]  ppi_status           // CNT_LINES_SENT in 15:0 up to CNT_FRAMES_SENT
);

  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] ADDR_STREAM_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_SLICE_WIDTH   = 10'h006;
  localparam logic [9:0] ADDR_ROWS          = 10'h007;
  localparam logic [9:0] ADDR_SLICE_HEIGHT  = 10'h008;
  localparam logic [9:0] ADDR_CHUNK_BYTES   = 10'h009;
  localparam logic [9:0] ADDR_FRAG_BYTES    = 10'h00A;
  localparam logic [9:0] ADDR_RC_TARGET     = 10'h00B;
  localparam logic [9:0] ADDR_LINE_PERIOD   = 10'h00C;
  localparam logic [9:0] ADDR_FILL_RGB      = 10'h00D;
  localparam logic [9:0] ADDR_STREAM_ID     = 10'h010;   // up to 0x017
  localparam logic [9:0] ADDR_COUNTERS      = 10'h020;   // up to 0x02E

  localparam logic [31:0] ID_VALUE = {16'h1722, 8'h02, 8'(ENGINES)};

  // Enable and configuration writes stay refused for this many cycles after
  // enable changes, until the stopped bits from the domains have followed.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  logic [9:0]  word_address;
  logic        complete;
  logic        write_ok;

  logic        rx_stopped_sync;
  logic        core_stopped_sync;
  logic        ppi_stopped_sync;
  logic [3:0]  settle;
  logic [2:0]  stopped_bits;
  logic        all_stopped;
  logic        stopped_prior;
  logic        config_error;
  logic        config_ok;
  logic        config_address;
  logic        refuse;
  logic        refuse_config_rule;
  logic        rule_broken;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_event;
  logic        write_refused;
  logic [31:0] read_value;

  assign word_address = paddr[11:2];
  assign complete = psel && penable && pready && !rst;
  assign write_ok = complete && pwrite && !pslverr;
  assign write_refused = complete && pwrite && pslverr;

  // STOPPED BITS
  sync_cell u_rx_stopped_sync (
    .clk (clk),
    .d   (rx_stopped),
    .q   (rx_stopped_sync)
  );

  sync_cell u_core_stopped_sync (
    .clk (clk),
    .d   (core_stopped),
    .q   (core_stopped_sync)
  );

  sync_cell u_ppi_stopped_sync (
    .clk (clk),
    .d   (ppi_stopped),
    .q   (ppi_stopped_sync)
  );

  assign stopped_bits = (settle == '0) ? {ppi_stopped_sync, core_stopped_sync, rx_stopped_sync} : 3'b000;
  assign all_stopped = &stopped_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (write_ok && word_address == ADDR_CTRL && pwdata[0] != reg_enable) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != '0) begin
      settle <= settle - 4'd1;
    end
  end

  // CONFIGURATION RULES
  logic [2:0] streams;
  logic [6:0] slots_needed;
  logic [8:0] slot_words;
  logic [15:0] slot_words_needed;

  always_comb begin
    streams = '0;
    for (int s = 0; s < 4; s++) begin
      streams = streams + 3'(reg_stream_enable[s]);
    end
  end

  assign slots_needed = {streams, 2'b00} * {4'd0, reg_slice_height};
  assign slot_words = 9'((reg_chunk_bytes + 13'd15) >> 4);
  assign slot_words_needed = slot_words * {9'd0, slots_needed};

  assign config_ok = streams != '0
                  && reg_slice_width >= 11'd3 && reg_slice_width <= 11'd1024
                  && reg_slice_width % 11'd3 == 11'd0
                  && reg_slice_height >= 3'd1 && reg_slice_height <= 3'd4
                  && reg_rows != '0
                  && reg_frag_bytes >= 13'd16 && reg_frag_bytes <= 13'd4096
                  && reg_frag_bytes[3:0] == 4'd0
                  && reg_chunk_bytes >= 13'd16 && reg_chunk_bytes <= 13'd4096
                  && {4'd0, reg_chunk_bytes} <= {reg_frag_bytes, 4'd0}
                  && slots_needed <= 7'd32
                  && slot_words_needed <= 16'd1024;

  // ACCESS DECISION
  // prdata and pslverr are registered from the address phase, so each
  // access completes in its access phase with outputs straight from flops.
  assign config_address = (word_address >= ADDR_STREAM_ENABLE && word_address <= ADDR_FILL_RGB)
                       || (word_address >= ADDR_STREAM_ID && word_address <= ADDR_STREAM_ID + 10'd7);
  assign refuse_config_rule = word_address == ADDR_CTRL && pwdata[0] && all_stopped && !config_ok;
  assign refuse = pwrite && ((config_address && (reg_enable || !all_stopped))
                          || (word_address == ADDR_CTRL && pwdata[0] && (!all_stopped || !config_ok)));

  always_ff @(posedge clk) begin
    if (rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b1;
      pslverr <= psel && refuse;
      prdata <= (psel && !pwrite) ? read_value : '0;
    end
  end

  // READ MUX
  logic [255:0] counter_block;
  logic [31:0]  counter_value;

  assign counter_block = {16'd0, ppi_status, core_status[127:0], rx_status};
  assign counter_value = {16'd0, counter_block[16*word_address[3:0] +: 16]};

  always_comb begin
    read_value = '0;
    case (word_address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CTRL:          read_value[0] = reg_enable;
      ADDR_STATUS:        read_value[11:0] = {core_status[135:128], config_error, stopped_bits};
      ADDR_IRQ_STATUS:    read_value[7:0] = irq_status;
      ADDR_IRQ_ENABLE:    read_value[7:0] = irq_enable;
      ADDR_STREAM_ENABLE: read_value[3:0] = reg_stream_enable;
      ADDR_SLICE_WIDTH:   read_value[10:0] = reg_slice_width;
      ADDR_ROWS:          read_value[11:0] = reg_rows;
      ADDR_SLICE_HEIGHT:  read_value[2:0] = reg_slice_height;
      ADDR_CHUNK_BYTES:   read_value[12:0] = reg_chunk_bytes;
      ADDR_FRAG_BYTES:    read_value[12:0] = reg_frag_bytes;
      ADDR_RC_TARGET:     read_value[7:0] = reg_rc_target;
      ADDR_LINE_PERIOD:   read_value[23:0] = reg_line_period;
      ADDR_FILL_RGB:      read_value[23:0] = reg_fill_rgb;
      default: begin
        if (word_address[9:3] == ADDR_STREAM_ID[9:3]) begin
          // HI n holds ID bits 63:32, LO n bits 31:0
          for (int n = 0; n < 4; n++) begin
            if (word_address[2:1] == 2'(n) && !word_address[0])
              read_value = reg_stream_id[64*n+32 +: 32];
            if (word_address[2:1] == 2'(n) && word_address[0])
              read_value = reg_stream_id[64*n +: 32];
          end
        end else if (word_address[9:4] == ADDR_COUNTERS[9:4]) begin
          read_value = counter_value;
        end
      end
    endcase
  end

  // CONTROL AND CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_enable <= 1'b0;
      reg_stream_enable <= '0;
      reg_slice_width <= 11'd960;
      reg_rows <= 12'd1536;
      reg_slice_height <= 3'd1;
      reg_chunk_bytes <= 13'd960;
      reg_frag_bytes <= 13'd320;
      reg_rc_target <= 8'd22;
      reg_line_period <= 24'h298DF0;
      reg_fill_rgb <= '0;
      reg_stream_id <= '0;
      irq_enable <= '0;
    end else if (write_ok) begin
      case (word_address)
        ADDR_CTRL:          reg_enable <= pwdata[0];
        ADDR_IRQ_ENABLE:    irq_enable <= pwdata[7:0];
        ADDR_STREAM_ENABLE: reg_stream_enable <= pwdata[3:0];
        ADDR_SLICE_WIDTH:   reg_slice_width <= pwdata[10:0];
        ADDR_ROWS:          reg_rows <= pwdata[11:0];
        ADDR_SLICE_HEIGHT:  reg_slice_height <= pwdata[2:0];
        ADDR_CHUNK_BYTES:   reg_chunk_bytes <= pwdata[12:0];
        ADDR_FRAG_BYTES:    reg_frag_bytes <= pwdata[12:0];
        ADDR_RC_TARGET:     reg_rc_target <= pwdata[7:0];
        ADDR_LINE_PERIOD:   reg_line_period <= pwdata[23:0];
        ADDR_FILL_RGB:      reg_fill_rgb <= pwdata[23:0];
        default: begin
          for (int n = 0; n < 4; n++) begin
            if (word_address == ADDR_STREAM_ID + 10'(2*n))
              reg_stream_id[64*n+32 +: 32] <= pwdata;
            if (word_address == ADDR_STREAM_ID + 10'(2*n+1))
              reg_stream_id[64*n +: 32] <= pwdata;
          end
        end
      endcase
    end
  end

  // CONFIG ERROR
  // Set by an enable that breaks a rule, cleared by the next accepted one
  always_ff @(posedge clk) begin
    if (rst) begin
      config_error <= 1'b0;
      rule_broken <= 1'b0;
    end else begin
      rule_broken <= psel && refuse_config_rule;
      if (complete && pwrite && word_address == ADDR_CTRL && pwdata[0]) begin
        if (!pslverr) begin
          config_error <= 1'b0;
        end else if (rule_broken) begin
          config_error <= 1'b1;
        end
      end
    end
  end

  // INTERRUPT
  assign irq_event = {write_refused, core_irq_events[4:3], all_stopped && !stopped_prior,
                      core_irq_events[2:0], rx_irq_event};

  always_ff @(posedge clk) begin
    if (rst) begin
      stopped_prior <= 1'b1;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      stopped_prior <= all_stopped;
      if (write_ok && word_address == ADDR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~pwdata[7:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
