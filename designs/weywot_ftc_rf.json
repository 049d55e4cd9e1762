{
  "top": "weywot_ftc",
  "files": [
    "rtl/lib/clock_mux.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/cdc_handshake.sv",
    "rtl/lib/pll_out_reg.sv",
    "rtl/lib/lb_ram.sv",
    "rtl/lib/pq_ram.sv",
    "rtl/frl_lane_rx.sv",
    "rtl/frl_deskew.sv",
    "rtl/gf256_mul.sv",
    "rtl/rs_engine.sv",
    "rtl_rf/cb_buffer.sv",
    "rtl/rs_corrector.sv",
    "rtl/frl_parser.sv",
    "rtl/line_buffer.sv",
    "rtl/packet_queue.sv",
    "rtl/pix_timing.sv",
    "rtl/island_encoder.sv",
    "rtl/tmds_scrambler.sv",
    "rtl/tmds_encoder.sv",
    "rtl/pll_steering.sv",
    "rtl/link_status.sv",
    "rtl/pix_status.sv",
    "rtl/axi_regs.sv",
    "rtl/weywot_ftc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pix_clk",
      "period_ns": 3.367,
      "target_ns": 3.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weywot_ftc_tb",
    "files": [
      "tb/weywot_tb_pkg.sv",
      "tb/frl_source.sv",
      "tb/tmds_sink.sv",
      "tb/axi_master.sv",
      "tb/weywot_ftc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate6",
      "+test=lanes",
      "+test=uncorrectable",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=handshake",
      "+test=startup",
      "+test=islands",
      "+test=steering",
      "+test=pointer +period_ns=1.002",
      "+test=mute",
      "+test=lock_loss"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/frl.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_rf.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}