{
  "top": "flagstaff_hf",
  "files": [
    "rtl/ahb_port.v",
    "rtl/clock_gate.v",
    "rtl/config_counter.v",
    "rtl/config_regs.v",
    "rtl/engine_control.v",
    "rtl/engine_divider.v",
    "rtl/engine_exp_table.v",
    "rtl/engine_jacobian.v",
    "rtl/engine_mac_lane.v",
    "rtl/engine_multiplier.v",
    "rtl/engine_rsqrt_table.v",
    "rtl/engine_solver.v",
    "rtl/fit_engine.v",
    "rtl/hit_queue.v",
    "rtl/hit_queue_arbiter.v",
    "rtl/hit_queue_fifo.v",
    "rtl/hit_queue_output.v",
    "rtl/region_store.v",
    "rtl/reset_sync.v",
    "rtl/scheduler.v",
    "rtl/seeder.v",
    "rtl/segmenter.v",
    "rtl/segmenter_channel_state.v",
    "rtl/segmenter_free_list.v",
    "rtl/sram_wrapper.v",
    "rtl/sync_2ff.v",
    "rtl/flagstaff_hf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flagstaff_hf_tb",
    "files": [
      "tb/flagstaff_hf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=three_peak",
      "+test=shapes",
      "+test=burst",
      "+test=backpressure",
      "+test=config",
      "+test=ahb",
      "+test=handshake_reset",
      "+test=resets",
      "+test=multi_peak",
      "+test=quality_seeds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flagstaff.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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