{
  "top": "dsk_top",
  "files": [
    "rtl/dsk_pkg.sv",
    "rtl/dsk_sync.sv",
    "rtl/dsk_rst_sync.sv",
    "rtl/dsk_clk_tmux.sv",
    "rtl/dsk_icg.sv",
    "rtl/dsk_clk_or.sv",
    "rtl/dsk_clk_mux.sv",
    "rtl/dsk_rate_seq.sv",
    "rtl/dsk_capture.sv",
    "rtl/dsk_align.sv",
    "rtl/dsk_repair.sv",
    "rtl/dsk_dqout.sv",
    "rtl/dsk_cfg.sv",
    "rtl/dsk_monitor.sv",
    "rtl/dsk_sweep.sv",
    "rtl/dsk_drift.sv",
    "rtl/dsk_flush_tx.sv",
    "rtl/dsk_ring_port.sv",
    "rtl/dsk_ring_far.sv",
    "rtl/dsk_ring_node.sv",
    "rtl/dsk_part.sv",
    "rtl/dsk_flush_rx.sv",
    "rtl/dsk_bin_engine.sv",
    "rtl/dsk_sram.sv",
    "rtl/dsk_ring_top.sv",
    "rtl/dsk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk_hi_p0",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "lclk_hi_p1",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "lclk_hi_p2",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "lclk_hi_p3",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "lclk_hi_p4",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "lclk_hi_p5",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "lclk_hi_p6",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "lclk_hi_p7",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "lclk_lo_p0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lclk_lo_p1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lclk_lo_p2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lclk_lo_p3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lclk_lo_p4",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lclk_lo_p5",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lclk_lo_p6",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lclk_lo_p7",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ctl_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "ctl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n_p0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_p1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_p2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_p3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_p4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_p5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_p6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_p7",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsk_tb",
    "files": [
      "model/dsk_model_pkg.sv",
      "tb/dsk_tb_pkg.sv",
      "tb/dsk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_switch",
      "+test=reset_lane",
      "+test=reset_ctl",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=sram_model",
      "+test=offset_lead",
      "+test=drift",
      "+test=dwell_max",
      "+test=repair_skew",
      "+test=ring"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dsk_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "dsk_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dsk_top/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
