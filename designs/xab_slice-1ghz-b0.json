{
  "top": "xab_slice",
  "files": [
    "build/b0/rtl/xab_pkg.sv",
    "build/b0/rtl/xab_clock_gate.sv",
    "build/b0/rtl/xab_sram_256x64.sv",
    "build/b0/rtl/xab_fp32_add.sv",
    "build/b0/rtl/xab_slice_lane.sv",
    "build/b0/rtl/xab_slice_queue.sv",
    "build/b0/rtl/xab_slice_sched.sv",
    "build/b0/rtl/xab_slice_clear.sv",
    "build/b0/rtl/xab_slice_drain.sv",
    "build/b0/rtl/xab_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xab_tile_tb",
    "files": [
      "build/b0/rtl/xab_sync_bit.sv",
      "build/b0/rtl/xab_pulse_sync.sv",
      "build/b0/rtl/xab_reset_sync.sv",
      "build/b0/rtl/xab_sram_256x128.sv",
      "build/b0/rtl/xab_tile_ingress.sv",
      "build/b0/rtl/xab_tile_kvbuf.sv",
      "build/b0/rtl/xab_tile_egress.sv",
      "build/b0/rtl/xab_tile_control.sv",
      "build/b0/rtl/xab_tile_regs.sv",
      "build/b0/rtl/xab_tile_bridge.sv",
      "build/b0/rtl/xab_tile.sv",
      "build/b0/tb/xab_tb_arith.sv",
      "build/b0/tb/xab_tile_tb.sv"
    ],
    "inc": [
      "build/b0/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/xab_slice_1ghz/config.mk",
    "sdc": [
      "constraints/xab_slice_1ghz_func.sdc",
      "constraints/xab_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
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
