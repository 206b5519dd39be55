{
  "top": "biebrza_src",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/src_input.sv",
    "rtl/src_steer.sv",
    "rtl/src_engine.sv",
    "rtl/src_coef.sv",
    "rtl/src_rotator.sv",
    "rtl/src_lane.sv",
    "rtl/src_scale.sv",
    "rtl/src_apb.sv",
    "rtl/src_regs.sv",
    "rtl/src_assemble.sv",
    "rtl/src_frame_tx.sv",
    "rtl/biebrza_src.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "biebrza_src_tb",
    "files": [
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/biebrza_src_tb.sv"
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
      "+test=ptp_step",
      "+test=smpcnt_wrap",
      "+test=stop_restart",
      "+test=timing_spread",
      "+test=backpressure",
      "+test=expiry_backlog",
      "+test=apb_config",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets +seed=1",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/biebrza_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_instant_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
