{
  "top": "xab_tile",
  "files": [
    "rtl/xab_pkg.sv",
    "rtl/xab_sram_256x64.sv",
    "rtl/xab_fp32_add.sv",
    "rtl/xab_slice_lane.sv",
    "rtl/xab_slice_queue.sv",
    "rtl_c0/xab_slice_sched.sv",
    "rtl/xab_slice_clear.sv",
    "rtl/xab_slice_drain.sv",
    "rtl_c0/xab_slice.sv",
    "rtl/xab_clock_gate.sv",
    "rtl/xab_sync_bit.sv",
    "rtl_c0/xab_pulse_sync.sv",
    "rtl/xab_reset_sync.sv",
    "rtl/xab_sram_256x128.sv",
    "rtl_c0/xab_tile_ingress.sv",
    "rtl_c0/xab_tile_kvbuf.sv",
    "rtl_c0/xab_tile_egress.sv",
    "rtl/xab_tile_control.sv",
    "rtl_c0/xab_tile_regs.sv",
    "rtl/xab_tile_bridge.sv",
    "rtl_c0/xab_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xab_tile_tb",
    "files": [
      "build/c0/bench/tb/xab_tb_arith.sv",
      "build/c0/bench/tb/xab_tile_tb.sv"
    ],
    "inc": [
      "build/c0/bench/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict_free",
      "+test=padding",
      "+test=backpressure",
      "+test=fp_special",
      "+test=order",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=pass_over",
      "+test=pad_drop"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "xab_slice"
  ],
  "flow": {
    "config": "flow/xab_tile_c0/config.mk",
    "sdc": [
      "constraints/xab_tile_func.sdc",
      "constraints/xab_tile_shift.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_cycles_at_8_lanes",
    "claimed": null
  },
  "spec": "doc/spec.rst",
  "model": "model/xab_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
