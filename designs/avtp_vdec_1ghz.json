{
  "top": "avtp_vdec",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/status_sync.sv",
    "rtl/apb_regs.sv",
    "rtl/avtp_rx.sv",
    "rtl/core_ctrl.sv",
    "rtl/csi2_tx.sv",
    "rtl/ich_history.sv",
    "rtl/line_buffer.sv",
    "rtl/line_stitch.sv",
    "rtl/media_clock.sv",
    "rtl/muxword_fifo.sv",
    "rtl/pixel_recon.sv",
    "rtl/rate_control.sv",
    "rtl/reasm_buffer.sv",
    "rtl/reasm_ctrl.sv",
    "rtl/row_sched.sv",
    "rtl/rx_fifo.sv",
    "rtl/slice_engine.sv",
    "rtl/substream_demux.sv",
    "rtl/substream_lane.sv",
    "rtl/tx_fifo.sv",
    "rtl/vlc_decoder.sv",
    "rtl/ycocg_rgb.sv",
    "rtl/avtp_vdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "ppi_clk",
      "period_ns": 2.6667,
      "target_ns": 2.6667
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ppi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "avtp_vdec_tb",
    "files": [
      "tb/avtp_vdec_tb_pkg.sv",
      "tb/dphy_model.sv",
      "tb/ppi_monitor.sv",
      "tb/avtp_vdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sh2",
      "+test=codec",
      "+test=faults",
      "+test=restart",
      "+test=slots",
      "+test=step",
      "+test=regs +case=traffic",
      "+test=disable +case=traffic",
      "+test=resets +case=traffic",
      "+test=reset_min +case=traffic",
      "+test=reset_min +case=traffic +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/avtp_vdec_1ghz.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mpixel_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
