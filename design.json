{
  "top": "brx_top",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/brx_burst_demod.sv",
    "rtl/brx_burst_queue.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_clock_mux.sv",
    "rtl/brx_cordic.sv",
    "rtl/brx_ctrl_xing.sv",
    "rtl/brx_demod_decide.sv",
    "rtl/brx_demod_fetch.sv",
    "rtl/brx_frame_asm.sv",
    "rtl/brx_golay_dec.sv",
    "rtl/brx_interp.sv",
    "rtl/brx_lane_align.sv",
    "rtl/brx_lane_rx.sv",
    "rtl/brx_out_queue.sv",
    "rtl/brx_queue_sram.sv",
    "rtl/brx_regs.sv",
    "rtl/brx_reset_sync.sv",
    "rtl/brx_ring.sv",
    "rtl/brx_ring_sram.sv",
    "rtl/brx_rs_dec.sv",
    "rtl/brx_sample_writer.sv",
    "rtl/brx_sync.sv",
    "rtl/brx_sync_corr.sv",
    "rtl/brx_timing_loop.sv",
    "rtl/brx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ctrl_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "lane_clk0",
      "period_ns": 54.107,
      "target_ns": 54.107
    },
    {
      "port": "lane_clk1",
      "period_ns": 54.107,
      "target_ns": 54.107
    },
    {
      "port": "lane_clk2",
      "period_ns": 54.107,
      "target_ns": 54.107
    },
    {
      "port": "lane_clk3",
      "period_ns": 54.107,
      "target_ns": 54.107
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=classes_errors",
      "+test=weak_afc",
      "+test=markers",
      "+test=overflow",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=regs",
      "+test=queue_full",
      "+test=iq_pairing",
      "+test=rejoin_blank"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clear_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Development of VDL Mode-2 D8PSK Modem",
      "A VLSI Implementation of Base Band MODEM for Direct-Sequence Spread Spectrum Communication"
    ]
  }
}
