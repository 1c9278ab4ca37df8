{
  "top": "dsk_part",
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
    "rtl/dsk_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk_hi",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "lclk_lo",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsk_tb",
    "files": [
      "rtl/dsk_flush_rx.sv",
      "rtl/dsk_bin_engine.sv",
      "rtl/dsk_sram.sv",
      "rtl/dsk_ring_top.sv",
      "rtl/dsk_top.sv",
      "model/dsk_model_pkg.sv",
      "tb/dsk_tb_pkg.sv",
      "tb/dsk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dsk_part/func_hi.sdc"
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
