// Register block testbench.
`timescale 1ps / 1ps

module tb_apb;

  localparam int APB_HALF = 5000;
  localparam int RX_HALF  = 3200;

  logic         apb_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_rst;
  logic         rx_rst = 1'b1;
  logic         rx_rst_in_apb;
  logic         apb_rst_in_rx;

  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  logic         reg_enable;
  logic [3:0]   reg_stream_enable;
  logic [10:0]  reg_slice_width;
  logic [11:0]  reg_rows;
  logic [2:0]   reg_slice_height;
  logic [12:0]  reg_chunk_bytes;
  logic [12:0]  reg_frag_bytes;
  logic [7:0]   reg_rc_target;
  logic [23:0]  reg_line_period;
  logic [23:0]  reg_fill_rgb;
  logic [255:0] reg_stream_id;

  logic         rx_stopped = 1'b1;
  logic         core_stopped = 1'b1;
  logic         ppi_stopped = 1'b1;
  logic [63:0]  rx_counters = '0;
  logic         rx_event = 1'b0;
  logic [63:0]  rx_status;
  logic         rx_irq_event;
  logic [135:0] core_status = '0;
  logic [4:0]   core_irq_events = '0;
  logic [47:0]  ppi_status = '0;

  always #APB_HALF apb_clk = ~apb_clk;
  always #RX_HALF rx_clk = ~rx_clk;

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (1'b0),
    .rst       (apb_rst)
  );

  sync_cell u_rx_rst_sync (.clk(apb_clk), .d(rx_rst), .q(rx_rst_in_apb));
  sync_cell u_apb_rst_sync (.clk(rx_clk), .d(apb_rst), .q(apb_rst_in_rx));

  status_sync #(
    .WIDTH  (64),
    .EVENTS (1)
  ) u_rx_status (
    .src_clk      (rx_clk),
    .src_rst      (rx_rst),
    .src_peer_rst (apb_rst_in_rx),
    .src_level    (rx_counters),
    .src_event    (rx_event),
    .dst_clk      (apb_clk),
    .dst_rst      (apb_rst),
    .dst_peer_rst (rx_rst_in_apb),
    .dst_level    (rx_status),
    .dst_event    (rx_irq_event)
  );

  apb_regs dut (
    .clk               (apb_clk),
    .rst               (apb_rst),
    .paddr             (paddr[11:2]),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .reg_enable        (reg_enable),
    .reg_stream_enable (reg_stream_enable),
    .reg_slice_width   (reg_slice_width),
    .reg_rows          (reg_rows),
    .reg_slice_height  (reg_slice_height),
    .reg_chunk_bytes   (reg_chunk_bytes),
    .reg_frag_bytes    (reg_frag_bytes),
    .reg_rc_target     (reg_rc_target),
    .reg_line_period   (reg_line_period),
    .reg_fill_rgb      (reg_fill_rgb),
    .reg_stream_id     (reg_stream_id),
    .rx_stopped        (rx_stopped),
    .core_stopped      (core_stopped),
    .ppi_stopped       (ppi_stopped),
    .rx_status         (rx_status),
    .rx_irq_event      (rx_irq_event),
    .core_status       (core_status),
    .core_irq_events   (core_irq_events),
    .ppi_status        (ppi_status)
  );

  int errors = 0;
  bit passed = 1'b0;
  int wait_cycles;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // APB MASTER
  // The master drives on falling edges, away from the edges the block
  // samples, and reads pready, prdata and pslverr half a cycle before the
  // completing edge.
  task automatic access(input logic [11:0] address, input bit write, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    @(negedge apb_clk);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge apb_clk);
    penable = 1'b1;
    wait_cycles = 0;
    while (!pready) begin
      wait_cycles++;
      @(negedge apb_clk);
    end
    read_data = prdata;
    error = pslverr;
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] unused;
    logic        error;
    access(address, 1'b1, data, unused, error);
    if (error !== error_expected) begin
      fail($sformatf("write %03h = %08h: pslverr %b, expected %b", address, data, error, error_expected));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    access(address, 1'b0, '0, data, error);
    if (data !== value || error !== 1'b0) begin
      fail($sformatf("read %03h = %08h pslverr %b, expected %08h", address, data, error, value));
    end
  endtask

  // REGISTER TABLE
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } config_t;

  config_t config_registers [$];

  task automatic fill_table();
    config_t entry;
    logic [11:0] addresses [10] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
                                    12'h028, 12'h02C, 12'h030, 12'h034, 12'h040};
    logic [31:0] resets [9] = '{32'd0, 32'd960, 32'd1536, 32'd1, 32'd960, 32'd320, 32'd22,
                                32'h298DF0, 32'h0};
    logic [31:0] masks [9] = '{32'hF, 32'h7FF, 32'hFFF, 32'h7, 32'h1FFF, 32'h1FFF, 32'hFF,
                               32'hFFFFFF, 32'hFFFFFF};
    for (int i = 0; i < 9; i++) begin
      entry.address = addresses[i];
      entry.reset_value = resets[i];
      entry.mask = masks[i];
      config_registers.push_back(entry);
    end
    for (int i = 0; i < 8; i++) begin
      entry.address = 12'h040 + 12'(4*i);
      entry.reset_value = '0;
      entry.mask = '1;
      config_registers.push_back(entry);
    end
  endtask

  task automatic write_good_config();
    write_register(12'h014, 32'h3, 1'b0);
    write_register(12'h018, 32'd960, 1'b0);
    write_register(12'h01C, 32'd1536, 1'b0);
    write_register(12'h020, 32'd1, 1'b0);
    write_register(12'h024, 32'd960, 1'b0);
    write_register(12'h028, 32'd320, 1'b0);
  endtask

  // One configuration write, an enable that must be refused, and a repair
  task automatic check_rule(input string rule, input logic [11:0] address, input logic [31:0] bad_value,
                            input logic [31:0] good_value);
    logic [31:0] status;
    logic        error;
    write_register(address, bad_value, 1'b0);
    write_register(12'h004, 32'h1, 1'b1);
    access(12'h008, 1'b0, '0, status, error);
    if (!status[3] || reg_enable) begin
      fail($sformatf("rule %s: enable taken or no config_error (status %08h)", rule, status));
    end
    write_register(address, good_value, 1'b0);
  endtask

  logic [31:0] value;
  logic        error;
  logic [31:0] random_value;

  initial begin
    fill_table();

    // RESET
    repeat (3) @(posedge apb_clk);
    if (pready !== 1'b0) fail("pready high in reset");

    // An access that starts in the first cycle after the reset port rises
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    access(12'h000, 1'b0, '0, value, error);
    if (value !== 32'h17220202 || error) fail($sformatf("first access read %08h", value));
    $display("first access after reset: %0d wait cycles", wait_cycles);
    access(12'h000, 1'b0, '0, value, error);
    if (wait_cycles != 0) fail("wait cycles after the reset");

    // RESET VALUES
    check_register(12'h000, 32'h17220202);
    check_register(12'h004, 32'h0);
    check_register(12'h008, 32'h7);
    check_register(12'h00C, 32'h0);
    check_register(12'h010, 32'h0);
    foreach (config_registers[i]) begin
      check_register(config_registers[i].address, config_registers[i].reset_value);
    end
    for (int i = 0; i < 15; i++) begin
      check_register(12'h080 + 12'(4*i), 32'h0);
    end
    check_register(12'h038, 32'h0);
    check_register(12'h03C, 32'h0);
    check_register(12'h060, 32'h0);
    check_register(12'h0BC, 32'h0);
    check_register(12'h0C0, 32'h0);
    check_register(12'hFFC, 32'h0);
    $display("reset values checked");

    // READ AND WRITE
    foreach (config_registers[i]) begin
      random_value = $urandom;
      write_register(config_registers[i].address, random_value, 1'b0);
      check_register(config_registers[i].address, random_value & config_registers[i].mask);
    end
    write_register(12'h000, 32'h0, 1'b0);
    check_register(12'h000, 32'h17220202);
    write_register(12'h008, 32'hFFFFFFFF, 1'b0);
    check_register(12'h008, 32'h7);
    write_register(12'h0FC, 32'hFFFFFFFF, 1'b0);
    check_register(12'h0FC, 32'h0);
    write_register(12'h010, 32'hFFFFFFFF, 1'b0);
    check_register(12'h010, 32'hFF);
    write_register(12'h010, 32'h0, 1'b0);
    write_register(12'h040, 32'h01234567, 1'b0);
    write_register(12'h044, 32'h89ABCDEF, 1'b0);
    write_register(12'h058, 32'hA5A5A5A5, 1'b0);
    if (reg_stream_id[63:0] !== 64'h0123456789ABCDEF || reg_stream_id[255:224] !== 32'hA5A5A5A5) begin
      fail($sformatf("stream ID order %h", reg_stream_id));
    end
    $display("read and write checked");

    // CONFIGURATION RULES
    write_good_config();
    check_rule("no stream", 12'h014, 32'h0, 32'h3);
    check_rule("width not a multiple of 3", 12'h018, 32'd961, 32'd960);
    check_rule("width 0", 12'h018, 32'd0, 32'd960);
    check_rule("width above 1024", 12'h018, 32'd1026, 32'd960);
    check_rule("height 0", 12'h020, 32'd0, 32'd1);
    check_rule("height 5", 12'h020, 32'd5, 32'd1);
    check_rule("rows 0", 12'h01C, 32'd0, 32'd1536);
    check_rule("fragment 8", 12'h028, 32'd8, 32'd320);
    check_rule("fragment 24", 12'h028, 32'd24, 32'd320);
    check_rule("fragment 4112", 12'h028, 32'd4112, 32'd320);
    check_rule("chunk 15", 12'h024, 32'd15, 32'd960);
    check_rule("chunk 4097", 12'h024, 32'd4097, 32'd960);
    check_rule("17 fragments", 12'h028, 32'd48, 32'd320);
    write_register(12'h020, 32'd2, 1'b0);
    check_rule("slots, height 2 at 4 streams", 12'h014, 32'hF, 32'h3);
    // Two streams of four lines need 32 slots, so 32 words a slot at most
    write_register(12'h020, 32'd4, 1'b0);
    check_rule("slots, height 4 at 2 streams", 12'h024, 32'd528, 32'd512);
    write_register(12'h004, 32'h1, 1'b0);
    check_register(12'h008, 32'h0);
    write_register(12'h004, 32'h0, 1'b0);
    repeat (20) @(posedge apb_clk);
    write_good_config();
    write_register(12'h014, 32'hF, 1'b0);
    write_register(12'h024, 32'd1024, 1'b0);
    write_register(12'h028, 32'd64, 1'b0);
    // Four streams of one line need 16 slots, 64 words a slot gives 16
    write_register(12'h004, 32'h1, 1'b0);
    check_register(12'h004, 32'h1);
    write_register(12'h004, 32'h0, 1'b0);
    repeat (20) @(posedge apb_clk);
    write_register(12'h024, 32'd1040, 1'b0);
    write_register(12'h028, 32'd80, 1'b0);
    check_rule("15 slots for 16", 12'h018, 32'd960, 32'd960);
    write_good_config();
    $display("configuration rules checked");

    // STOP RULES
    write_register(12'h004, 32'h1, 1'b0);
    check_register(12'h008, 32'h0);
    // The domains have not answered yet: still refused
    write_register(12'h018, 32'd300, 1'b1);
    write_register(12'h004, 32'h1, 1'b1);
    rx_stopped = 1'b0;
    core_stopped = 1'b0;
    ppi_stopped = 1'b0;
    repeat (20) @(posedge apb_clk);
    write_register(12'h018, 32'd300, 1'b1);
    access(12'h048, 1'b0, '0, random_value, error);
    write_register(12'h048, ~random_value, 1'b1);
    write_register(12'h004, 32'h1, 1'b1);
    check_register(12'h018, 32'd960);
    check_register(12'h048, random_value);
    write_register(12'h00C, 32'hFF, 1'b0);
    write_register(12'h004, 32'h0, 1'b0);
    check_register(12'h004, 32'h0);
    write_register(12'h018, 32'd300, 1'b1);
    rx_stopped = 1'b1;
    core_stopped = 1'b1;
    repeat (20) @(posedge apb_clk);
    check_register(12'h008, 32'h3);
    write_register(12'h018, 32'd300, 1'b1);
    write_register(12'h004, 32'h1, 1'b1);
    ppi_stopped = 1'b1;
    repeat (20) @(posedge apb_clk);
    check_register(12'h008, 32'h7);
    check_register(12'h00C, 32'h90);              // stopped, and the refused writes
    write_register(12'h018, 32'd300, 1'b0);
    check_register(12'h018, 32'd300);
    write_register(12'h018, 32'd960, 1'b0);
    $display("stop rules checked");

    // CONFIG ERROR CLEARS WITH AN ACCEPTED ENABLE
    write_register(12'h014, 32'h0, 1'b0);
    write_register(12'h004, 32'h1, 1'b1);
    check_register(12'h008, 32'hF);
    write_register(12'h014, 32'h3, 1'b0);
    write_register(12'h004, 32'h1, 1'b0);
    check_register(12'h008, 32'h0);
    write_register(12'h004, 32'h0, 1'b0);
    repeat (20) @(posedge apb_clk);
    $display("config_error checked");

    // INTERRUPTS
    write_register(12'h00C, 32'hFF, 1'b0);
    check_register(12'h00C, 32'h0);
    write_register(12'h010, 32'hFF, 1'b0);
    if (irq) fail("irq without status");
    @(negedge apb_clk);
    core_irq_events = 5'b00100;
    @(negedge apb_clk);
    core_irq_events = '0;
    repeat (2) @(posedge apb_clk);
    if (!irq) fail("no irq for an incomplete row");
    check_register(12'h00C, 32'h08);
    write_register(12'h010, 32'h77, 1'b0);
    repeat (2) @(posedge apb_clk);
    if (irq) fail("irq with the bit disabled");
    write_register(12'h010, 32'hFF, 1'b0);
    write_register(12'h00C, 32'h08, 1'b0);
    check_register(12'h00C, 32'h0);
    repeat (2) @(posedge apb_clk);
    if (irq) fail("irq after clearing");

    // Event in the completing cycle of a clearing write: the event wins
    @(negedge apb_clk);
    paddr = 12'h00C;
    pwrite = 1'b1;
    pwdata = 32'hFF;
    psel = 1'b1;
    @(negedge apb_clk);
    penable = 1'b1;
    core_irq_events = 5'b10001;
    @(negedge apb_clk);
    core_irq_events = '0;
    psel = 1'b0;
    penable = 1'b0;
    check_register(12'h00C, 32'h42);
    write_register(12'h00C, 32'h40, 1'b0);
    check_register(12'h00C, 32'h02);
    write_register(12'h00C, 32'h02, 1'b0);

    // Lock lost and duplicate bits
    @(negedge apb_clk);
    core_irq_events = 5'b01010;
    @(negedge apb_clk);
    core_irq_events = '0;
    check_register(12'h00C, 32'h24);
    write_register(12'h00C, 32'h24, 1'b0);
    $display("interrupts checked");

    // COUNTERS AND STATUS THROUGH THE CROSSING
    rx_rst = 1'b0;
    @(negedge rx_clk);
    rx_counters = 64'h0004_0003_0002_0001;
    rx_event = 1'b1;
    @(negedge rx_clk);
    rx_event = 1'b0;
    core_status[127:0] <= {16'hC8, 16'hC7, 16'hC6, 16'hC5, 16'hC4, 16'hC3, 16'hC2, 16'hC1};
    core_status[135:128] <= 8'hA5;
    ppi_status <= {16'hFFFF, 16'hB2, 16'hB1};
    #2us;
    for (int i = 0; i < 4; i++) begin
      check_register(12'h080 + 12'(4*i), 32'(i + 1));
    end
    for (int i = 0; i < 8; i++) begin
      check_register(12'h090 + 12'(4*i), 32'hC1 + 32'(i));
    end
    check_register(12'h0B0, 32'hB1);
    check_register(12'h0B4, 32'hB2);
    check_register(12'h0B8, 32'hFFFF);
    check_register(12'h008, 32'hA57);
    check_register(12'h00C, 32'h01);
    write_register(12'h00C, 32'h01, 1'b0);
    @(negedge rx_clk);
    rx_counters = 64'h0004_0003_0002_0009;
    #300ns;
    check_register(12'h080, 32'h9);
    check_register(12'h00C, 32'h00);
    $display("counters checked");

    // APB RESET DISABLES AND RESTORES THE RESET VALUES
    write_register(12'h004, 32'h1, 1'b0);
    write_register(12'h010, 32'hFF, 1'b0);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (2) @(posedge apb_clk);
    if (pready !== 1'b0) fail("pready high in reset");
    if (reg_enable) fail("enable survives the reset");
    repeat (20) @(posedge apb_clk);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    write_register(12'h018, 32'd600, 1'b0);
    $display("first write after reset: %0d wait cycles", wait_cycles);
    check_register(12'h018, 32'd600);
    check_register(12'h004, 32'h0);
    check_register(12'h010, 32'h0);
    #1us;
    check_register(12'h080, 32'h9);
    $display("apb reset checked");

    if (errors != 0) begin
      $fatal(1, "tb_apb: %0d errors", errors);
    end
    $display("tb_apb: PASS");
    passed = 1'b1;
  end

  initial begin
    #1ms;
    $fatal(1, "tb_apb: time-out");
  end

endmodule
