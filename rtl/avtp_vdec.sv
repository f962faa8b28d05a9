// Top level of the AVTP listener, slice decoder and CSI-2 PPI bridge.
module avtp_vdec #(
  parameter int ENGINES = 2,
  parameter int SCAN_CHAINS = 32
) (
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic                   ppi_clk,
  input  logic                   ppi_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  // AXI4-STREAM FROM THE MAC
  input  logic [63:0]            rx_axis_tdata,
  input  logic [7:0]             rx_axis_tkeep,
  input  logic                   rx_axis_tvalid,
  input  logic                   rx_axis_tlast,
  input  logic                   rx_axis_tuser,

  // CSI-2 PPI
  output logic [63:0]            ppi_tx_data_hs,
  output logic [7:0]             ppi_tx_valid_hs,
  output logic [3:0]             ppi_tx_request_hs,
  output logic                   ppi_tx_request_hs_clk,
  input  logic [3:0]             ppi_tx_ready_hs,

  // APB4
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // GPTP TIME AND INTERRUPT
  input  logic [31:0]            ptp_time_ns,
  output logic                   irq,

  // SCAN
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int IDLE_UNITS = 5 + ENGINES;

  // RESETS
  logic core_rst;
  logic rx_rst;
  logic ppi_rst;
  logic apb_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst       (rx_rst)
  );

  reset_sync u_ppi_reset (
    .clk       (ppi_clk),
    .rst_n_in  (ppi_rst_n),
    .scan_mode (scan_mode),
    .rst       (ppi_rst)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  // PARTNER RESETS
  // Each domain sees another domain's reset through two flops of its own
  // clock, assertion included.
  logic core_rst_in_rx;
  logic apb_rst_in_rx;
  logic rx_rst_in_core;
  logic ppi_rst_in_core;
  logic apb_rst_in_core;
  logic core_rst_in_ppi;
  logic apb_rst_in_ppi;
  logic rx_rst_in_apb;
  logic core_rst_in_apb;
  logic ppi_rst_in_apb;

  sync_cell u_core_rst_in_rx (.clk(rx_clk), .d(core_rst), .q(core_rst_in_rx));
  sync_cell u_apb_rst_in_rx (.clk(rx_clk), .d(apb_rst), .q(apb_rst_in_rx));
  sync_cell u_rx_rst_in_core (.clk(core_clk), .d(rx_rst), .q(rx_rst_in_core));
  sync_cell u_ppi_rst_in_core (.clk(core_clk), .d(ppi_rst), .q(ppi_rst_in_core));
  sync_cell u_apb_rst_in_core (.clk(core_clk), .d(apb_rst), .q(apb_rst_in_core));
  sync_cell u_core_rst_in_ppi (.clk(ppi_clk), .d(core_rst), .q(core_rst_in_ppi));
  sync_cell u_apb_rst_in_ppi (.clk(ppi_clk), .d(apb_rst), .q(apb_rst_in_ppi));
  sync_cell u_rx_rst_in_apb (.clk(apb_clk), .d(rx_rst), .q(rx_rst_in_apb));
  sync_cell u_core_rst_in_apb (.clk(apb_clk), .d(core_rst), .q(core_rst_in_apb));
  sync_cell u_ppi_rst_in_apb (.clk(apb_clk), .d(ppi_rst), .q(ppi_rst_in_apb));

  // REGISTERS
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

  logic         rx_stopped;
  logic         core_stopped;
  logic         ppi_stopped;
  logic [63:0]  rx_counters;
  logic         rx_error_event;
  logic [135:0] core_status_level;
  logic [4:0]   core_irq_events;
  logic [47:0]  ppi_counters;
  logic [63:0]  rx_status;
  logic         rx_irq_event;
  logic [135:0] core_status;
  logic [4:0]   core_irq_seen;
  logic [47:0]  ppi_status;

  apb_regs #(
    .ENGINES (ENGINES)
  ) u_apb_regs (
    .clk               (apb_clk),
    .rst               (apb_rst),
    .paddr             (apb_paddr[11:2]),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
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
    .core_irq_events   (core_irq_seen),
    .ppi_status        (ppi_status)
  );

  // STATUS CROSSINGS
  status_sync #(
    .WIDTH  (64),
    .EVENTS (1)
  ) u_rx_status (
    .src_clk      (rx_clk),
    .src_rst      (rx_rst),
    .src_peer_rst (apb_rst_in_rx),
    .src_level    (rx_counters),
    .src_event    (rx_error_event),
    .dst_clk      (apb_clk),
    .dst_rst      (apb_rst),
    .dst_peer_rst (rx_rst_in_apb),
    .dst_level    (rx_status),
    .dst_event    (rx_irq_event)
  );

  status_sync #(
    .WIDTH  (136),
    .EVENTS (5)
  ) u_core_status (
    .src_clk      (core_clk),
    .src_rst      (core_rst),
    .src_peer_rst (apb_rst_in_core),
    .src_level    (core_status_level),
    .src_event    (core_irq_events),
    .dst_clk      (apb_clk),
    .dst_rst      (apb_rst),
    .dst_peer_rst (core_rst_in_apb),
    .dst_level    (core_status),
    .dst_event    (core_irq_seen)
  );

  status_sync #(
    .WIDTH  (48),
    .EVENTS (0)
  ) u_ppi_status (
    .src_clk      (ppi_clk),
    .src_rst      (ppi_rst),
    .src_peer_rst (apb_rst_in_ppi),
    .src_level    (ppi_counters),
    .src_event    (1'b0),
    .dst_clk      (apb_clk),
    .dst_rst      (apb_rst),
    .dst_peer_rst (ppi_rst_in_apb),
    .dst_level    (ppi_status),
    .dst_event    ()
  );

  // LISTENER AND RX CROSSING
  logic         rx_wr_valid;
  logic [1:0]   rx_wr_kind;
  logic [127:0] rx_wr_data;
  logic [3:0]   rx_wr_room;
  logic         rx_rd_valid;
  logic         rx_rd_ready;
  logic [1:0]   rx_rd_kind;
  logic [127:0] rx_rd_data;
  logic         rx_rd_abort;
  logic         rx_fifo_empty;

  avtp_rx u_avtp_rx (
    .clk           (rx_clk),
    .rst           (rx_rst),
    .fifo_reset    (core_rst_in_rx),
    .axis_tdata    (rx_axis_tdata),
    .axis_tkeep    (rx_axis_tkeep),
    .axis_tvalid   (rx_axis_tvalid),
    .axis_tlast    (rx_axis_tlast),
    .axis_tuser    (rx_axis_tuser),
    .enable        (reg_enable),
    .stream_enable (reg_stream_enable),
    .stream_id     (reg_stream_id),
    .wr_valid      (rx_wr_valid),
    .wr_kind       (rx_wr_kind),
    .wr_data       (rx_wr_data),
    .wr_room       (rx_wr_room),
    .stopped       (rx_stopped),
    .counters      (rx_counters),
    .evt_error     (rx_error_event)
  );

  rx_fifo u_rx_fifo (
    .wr_clk      (rx_clk),
    .wr_rst      (rx_rst),
    .wr_peer_rst (core_rst_in_rx),
    .wr_valid    (rx_wr_valid),
    .wr_kind     (rx_wr_kind),
    .wr_data     (rx_wr_data),
    .wr_room     (rx_wr_room),
    .rd_clk      (core_clk),
    .rd_rst      (core_rst),
    .rd_peer_rst (rx_rst_in_core),
    .rd_valid    (rx_rd_valid),
    .rd_ready    (rx_rd_ready),
    .rd_kind     (rx_rd_kind),
    .rd_data     (rx_rd_data),
    .rd_abort    (rx_rd_abort),
    .rd_empty    (rx_fifo_empty)
  );

  // CORE CONTROL
  logic [10:0]  cfg_slice_width;
  logic [11:0]  cfg_rows;
  logic [2:0]   cfg_slice_height;
  logic [12:0]  cfg_chunk_bytes;
  logic [12:0]  cfg_frag_bytes;
  logic [7:0]   cfg_rc_target;
  logic [23:0]  cfg_line_period;
  logic [23:0]  cfg_fill_rgb;
  logic [8:0]   cfg_slot_words;
  logic [5:0]   cfg_slot_count;
  logic [8:0]   cfg_groups;
  logic [31:0]  cfg_ptp_time;

  logic         core_run;
  logic         core_drain;
  logic         core_clock_enable;
  logic         ppi_reset_seen;
  logic [IDLE_UNITS-1:0] unit_idle;

  logic         evt_late;
  logic         evt_window;
  logic         evt_duplicate;
  logic         evt_no_slot;
  logic         evt_malformed;
  logic         evt_incomplete;
  logic         evt_row_decoded;
  logic         evt_resync;
  logic         evt_lock_lost;
  logic [3:0]   stream_synced;
  logic [3:0]   stream_locked;

  core_ctrl #(
    .IDLE_UNITS (IDLE_UNITS)
  ) u_core_ctrl (
    .clk               (core_clk),
    .rst               (core_rst),
    .enable            (reg_enable),
    .rx_stopped        (rx_stopped),
    .rx_reset          (rx_rst_in_core),
    .ppi_reset         (ppi_rst_in_core),
    .rx_fifo_empty     (rx_fifo_empty),
    .ptp_time_ns       (ptp_time_ns),
    .reg_slice_width   (reg_slice_width),
    .reg_rows          (reg_rows),
    .reg_slice_height  (reg_slice_height),
    .reg_chunk_bytes   (reg_chunk_bytes),
    .reg_frag_bytes    (reg_frag_bytes),
    .reg_rc_target     (reg_rc_target),
    .reg_line_period   (reg_line_period),
    .reg_fill_rgb      (reg_fill_rgb),
    .cfg_slice_width   (cfg_slice_width),
    .cfg_rows          (cfg_rows),
    .cfg_slice_height  (cfg_slice_height),
    .cfg_chunk_bytes   (cfg_chunk_bytes),
    .cfg_frag_bytes    (cfg_frag_bytes),
    .cfg_rc_target     (cfg_rc_target),
    .cfg_line_period   (cfg_line_period),
    .cfg_fill_rgb      (cfg_fill_rgb),
    .cfg_slot_words    (cfg_slot_words),
    .cfg_slot_count    (cfg_slot_count),
    .cfg_groups        (cfg_groups),
    .cfg_ptp_time      (cfg_ptp_time),
    .core_run          (core_run),
    .core_drain        (core_drain),
    .core_stopped      (core_stopped),
    .core_clock_enable (core_clock_enable),
    .ppi_reset_seen    (ppi_reset_seen),
    .unit_idle         (unit_idle),
    .evt_late          (evt_late),
    .evt_window        (evt_window),
    .evt_duplicate     (evt_duplicate),
    .evt_no_slot       (evt_no_slot),
    .evt_malformed     (evt_malformed),
    .evt_incomplete    (evt_incomplete),
    .evt_row_decoded   (evt_row_decoded),
    .evt_resync        (evt_resync),
    .evt_lock_lost     (evt_lock_lost),
    .stream_synced     (stream_synced),
    .stream_locked     (stream_locked),
    .status_level      (core_status_level),
    .irq_events        (core_irq_events)
  );

  // REASSEMBLY
  logic         reasm_idle;
  logic         buffer_write_valid;
  logic         buffer_write_ready;
  logic [9:0]   buffer_write_addr;
  logic [127:0] buffer_write_data;
  logic [ENGINES-1:0]        free_valid;
  logic [ENGINES-1:0][4:0]   free_slot;
  logic         mc_valid;
  logic         mc_ready;
  logic [2:0]   mc_kind;
  logic [1:0]   mc_stream;
  logic [31:0]  mc_time;
  logic [3:0]   mc_due;
  logic         mc_busy;
  logic         row_valid;
  logic         row_ready;
  logic [1:0]   row_kind;
  logic [1:0]   row_stream;
  logic [15:0]  row_frame;
  logic [11:0]  row_row;
  logic [7:0][4:0] row_slots;

  reasm_ctrl u_reasm_ctrl (
    .clk              (core_clk),
    .rst              (core_rst),
    .core_run         (core_run),
    .core_drain       (core_drain),
    .cfg_rows         (cfg_rows),
    .cfg_slice_height (cfg_slice_height),
    .cfg_chunk_bytes  (cfg_chunk_bytes),
    .cfg_frag_bytes   (cfg_frag_bytes),
    .cfg_slot_words   (cfg_slot_words),
    .cfg_slot_count   (cfg_slot_count),
    .cfg_ptp_time     (cfg_ptp_time),
    .idle             (reasm_idle),
    .evt_late         (evt_late),
    .evt_window       (evt_window),
    .evt_duplicate    (evt_duplicate),
    .evt_no_slot      (evt_no_slot),
    .evt_malformed    (evt_malformed),
    .evt_incomplete   (evt_incomplete),
    .evt_resync       (evt_resync),
    .stream_synced    (stream_synced),
    .rd_valid         (rx_rd_valid),
    .rd_ready         (rx_rd_ready),
    .rd_kind          (rx_rd_kind),
    .rd_data          (rx_rd_data),
    .rd_abort         (rx_rd_abort),
    .write_valid      (buffer_write_valid),
    .write_ready      (buffer_write_ready),
    .write_addr       (buffer_write_addr),
    .write_data       (buffer_write_data),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .mc_valid         (mc_valid),
    .mc_ready         (mc_ready),
    .mc_kind          (mc_kind),
    .mc_stream        (mc_stream),
    .mc_time          (mc_time),
    .mc_due           (mc_due),
    .mc_busy          (mc_busy),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_kind         (row_kind),
    .row_stream       (row_stream),
    .row_frame        (row_frame),
    .row_row          (row_row),
    .row_slots        (row_slots)
  );

  logic [ENGINES-1:0]         read_req;
  logic [ENGINES-1:0][9:0]    read_addr;
  logic [ENGINES-1:0]         read_grant;
  logic [ENGINES-1:0]         read_valid;
  logic [ENGINES-1:0][127:0]  read_data;

  reasm_buffer #(
    .LANES (ENGINES)
  ) u_reasm_buffer (
    .clk         (core_clk),
    .rst         (core_rst),
    .write_valid (buffer_write_valid),
    .write_ready (buffer_write_ready),
    .write_addr  (buffer_write_addr),
    .write_data  (buffer_write_data),
    .read_req    (read_req),
    .read_addr   (read_addr),
    .read_grant  (read_grant),
    .read_valid  (read_valid),
    .read_data   (read_data)
  );

  media_clock u_media_clock (
    .clk             (core_clk),
    .rst             (core_rst),
    .core_run        (core_run),
    .core_drain      (core_drain),
    .cfg_line_period (cfg_line_period),
    .cfg_ptp_time    (cfg_ptp_time),
    .cmd_valid       (mc_valid),
    .cmd_ready       (mc_ready),
    .cmd_kind        (mc_kind),
    .cmd_stream      (mc_stream),
    .cmd_time        (mc_time),
    .due             (mc_due),
    .busy            (mc_busy),
    .stream_locked   (stream_locked),
    .evt_lock_lost   (evt_lock_lost)
  );

  // ROW SCHEDULER
  logic                    sched_idle;
  logic [ENGINES-1:0]      job_valid;
  logic [ENGINES-1:0]      job_ready;
  logic [ENGINES-1:0][4:0] job_slot;
  logic [ENGINES-1:0]      job_above;
  logic [ENGINES-1:0]      job_skip;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_kind;
  logic [1:0]   cmd_stream;
  logic [15:0]  cmd_frame;
  logic         cmd_first;
  logic         cmd_last;

  row_sched u_row_sched (
    .clk              (core_clk),
    .rst              (core_rst),
    .core_run         (core_run),
    .core_drain       (core_drain),
    .ppi_reset_seen   (ppi_reset_seen),
    .cfg_rows         (cfg_rows),
    .cfg_slice_height (cfg_slice_height),
    .idle             (sched_idle),
    .evt_row_decoded  (evt_row_decoded),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_kind         (row_kind),
    .row_stream       (row_stream),
    .row_frame        (row_frame),
    .row_row          (row_row),
    .row_slots        (row_slots),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_slot         (job_slot),
    .job_above        (job_above),
    .job_skip         (job_skip),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_stream       (cmd_stream),
    .cmd_frame        (cmd_frame),
    .cmd_first        (cmd_first),
    .cmd_last         (cmd_last)
  );

  // DEMULTIPLEXER
  logic                          demux_idle;
  logic [ENGINES-1:0][2:0]       mw_valid;
  logic [ENGINES-1:0][2:0]       mw_ready;
  logic [ENGINES-1:0][2:0][63:0] mw_data;
  logic [ENGINES-1:0]            line_valid;
  logic [ENGINES-1:0]            line_ready;
  logic [ENGINES-1:0]            line_above;
  logic [ENGINES-1:0]            group_valid;
  logic [ENGINES-1:0][5:0]       group_bits_y;
  logic [ENGINES-1:0][5:0]       group_bits_co;
  logic [ENGINES-1:0][5:0]       group_bits_cg;
  logic [ENGINES-1:0]            parse_done;

  substream_demux #(
    .ENGINES (ENGINES)
  ) u_substream_demux (
    .clk            (core_clk),
    .rst            (core_rst),
    .core_run       (core_run),
    .cfg_slot_words (cfg_slot_words),
    .cfg_groups     (cfg_groups),
    .idle           (demux_idle),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_slot       (job_slot),
    .job_above      (job_above),
    .job_skip       (job_skip),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .read_req       (read_req),
    .read_addr      (read_addr),
    .read_grant     (read_grant),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .mw_valid       (mw_valid),
    .mw_ready       (mw_ready),
    .mw_data        (mw_data),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_above     (line_above),
    .group_valid    (group_valid),
    .group_bits_y   (group_bits_y),
    .group_bits_co  (group_bits_co),
    .group_bits_cg  (group_bits_cg),
    .parse_done     (parse_done)
  );

  // SLICE ENGINES
  // Each engine runs on its own gated clock, which closes while the core is
  // stopped or the engine has nothing to do, and stays open in reset. The
  // request comes from registers and from line_valid, so the enable settles
  // early in the cycle.
  logic [ENGINES-1:0]        engine_clk;
  logic [ENGINES-1:0]        engine_clock_request;
  logic [ENGINES-1:0]        engine_clock_enable;
  logic [ENGINES-1:0]        engine_idle;
  logic [ENGINES-1:0]        pix_valid;
  logic [ENGINES-1:0]        pix_ready;
  logic [ENGINES-1:0][25:0]  pix_data;
  logic [ENGINES-1:0]        pix_last;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign engine_clock_enable[e] = core_clock_enable & engine_clock_request[e];

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (engine_clock_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (engine_clk[e])
    );

    slice_engine u_slice_engine (
      .clk           (engine_clk[e]),
      .rst           (core_rst),
      .cfg_groups    (cfg_groups),
      .cfg_rc_target (cfg_rc_target),
      .line_valid    (line_valid[e]),
      .line_ready    (line_ready[e]),
      .line_above    (line_above[e]),
      .mw_valid      (mw_valid[e]),
      .mw_ready      (mw_ready[e]),
      .mw_data       (mw_data[e]),
      .group_valid   (group_valid[e]),
      .group_bits_y  (group_bits_y[e]),
      .group_bits_co (group_bits_co[e]),
      .group_bits_cg (group_bits_cg[e]),
      .parse_done    (parse_done[e]),
      .pix_valid     (pix_valid[e]),
      .pix_ready     (pix_ready[e]),
      .pix_data      (pix_data[e]),
      .pix_last      (pix_last[e]),
      .idle          (engine_idle[e]),
      .clock_request (engine_clock_request[e])
    );
  end

  // OUTPUT PATH
  logic         stitch_idle;
  logic         stitch_valid;
  logic         stitch_ready;
  logic [1:0]   stitch_kind;
  logic [51:0]  stitch_data;
  logic         stitch_fill;
  logic         stitch_end;
  logic         colour_idle;
  logic         tx_wr_valid;
  logic         tx_wr_ready;
  logic [1:0]   tx_wr_kind;
  logic [63:0]  tx_wr_data;
  logic         tx_rd_valid;
  logic         tx_rd_ready;
  logic [1:0]   tx_rd_kind;
  logic [63:0]  tx_rd_data;
  logic         tx_rd_abort;
  logic         tx_rd_empty;

  line_stitch u_line_stitch (
    .clk             (core_clk),
    .rst             (core_rst),
    .core_run        (core_run),
    .cfg_slice_width (cfg_slice_width),
    .ppi_reset_seen  (ppi_reset_seen),
    .idle            (stitch_idle),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_kind        (cmd_kind),
    .cmd_stream      (cmd_stream),
    .cmd_frame       (cmd_frame),
    .cmd_first       (cmd_first),
    .cmd_last        (cmd_last),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_last        (pix_last),
    .out_valid       (stitch_valid),
    .out_ready       (stitch_ready),
    .out_kind        (stitch_kind),
    .out_data        (stitch_data),
    .out_fill        (stitch_fill),
    .out_end         (stitch_end)
  );

  ycocg_rgb u_ycocg_rgb (
    .clk          (core_clk),
    .rst          (core_rst),
    .cfg_fill_rgb (cfg_fill_rgb),
    .idle         (colour_idle),
    .in_valid     (stitch_valid),
    .in_ready     (stitch_ready),
    .in_kind      (stitch_kind),
    .in_data      (stitch_data),
    .in_fill      (stitch_fill),
    .in_end       (stitch_end),
    .wr_valid     (tx_wr_valid),
    .wr_ready     (tx_wr_ready),
    .wr_kind      (tx_wr_kind),
    .wr_data      (tx_wr_data)
  );

  // The core learns of a ppi reset from ppi_reset_seen of the core control.
  tx_fifo u_tx_fifo (
    .wr_clk      (core_clk),
    .wr_rst      (core_rst),
    .wr_peer_rst (ppi_rst_in_core),
    .wr_valid    (tx_wr_valid),
    .wr_ready    (tx_wr_ready),
    .wr_kind     (tx_wr_kind),
    .wr_data     (tx_wr_data),
    .rd_clk      (ppi_clk),
    .rd_rst      (ppi_rst),
    .rd_peer_rst (core_rst_in_ppi),
    .rd_valid    (tx_rd_valid),
    .rd_ready    (tx_rd_ready),
    .rd_kind     (tx_rd_kind),
    .rd_data     (tx_rd_data),
    .rd_abort    (tx_rd_abort),
    .rd_empty    (tx_rd_empty)
  );

  csi2_tx u_csi2_tx (
    .clk                   (ppi_clk),
    .rst                   (ppi_rst),
    .enable                (reg_enable),
    .core_stopped          (core_stopped),
    .core_reset            (core_rst_in_ppi),
    .fill_rgb              (reg_fill_rgb),
    .stopped               (ppi_stopped),
    .counters              (ppi_counters),
    .rd_valid              (tx_rd_valid),
    .rd_ready              (tx_rd_ready),
    .rd_kind               (tx_rd_kind),
    .rd_data               (tx_rd_data),
    .rd_abort              (tx_rd_abort),
    .rd_empty              (tx_rd_empty),
    .ppi_tx_data_hs        (ppi_tx_data_hs),
    .ppi_tx_valid_hs       (ppi_tx_valid_hs),
    .ppi_tx_request_hs     (ppi_tx_request_hs),
    .ppi_tx_request_hs_clk (ppi_tx_request_hs_clk),
    .ppi_tx_ready_hs       (ppi_tx_ready_hs)
  );

  // STOP ORDER
  assign unit_idle = {colour_idle, stitch_idle, engine_idle, demux_idle, sched_idle, reasm_idle};

  // SCAN
  // The chains are stitched in the layout, which drives scan_out from then on.
  assign scan_out = '0;

endmodule
