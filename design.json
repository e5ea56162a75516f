{
  "top": "grundy_xpic",
  "files": [
    "rtl/grundy_xpic_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/stream_in.sv",
    "rtl/slot_control.sv",
    "rtl/config_regs.sv",
    "rtl/delay_line.sv",
    "rtl/mac_lane.sv",
    "rtl/update_product.sv",
    "rtl/combiner.sv",
    "rtl/tap_update.sv",
    "rtl/error_unit.sv",
    "rtl/complex_multiplier.sv",
    "rtl/decorrelator.sv",
    "rtl/stream_out.sv",
    "rtl/tx_bus_pipe.sv",
    "rtl/grundy_xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "tx_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grundy_xpic_tb",
    "files": [
      "tb/grundy_xpic_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decorrelation +case=decorrelation+same_stream+floor_same_stream +seed=11",
      "+test=decorrelation +case=floor_same_stream+same_stream+decorrelation +seed=12 +ready=random",
      "+test=config +case=config+correlation_writes+floor_timing+floor_edges+floor_hold+restart_floor+correlation_window+correlation_edge +seed=21",
      "+test=config +case=restart_floor+restart_snapshot+config+correlation_writes+floor_hold+floor_edges+floor_timing+correlation_window+correlation_edge +seed=22 +ready=random",
      "+test=backpressure +case=workload+workload_floor +seed=31",
      "+test=core_reset +seed=41",
      "+test=core_reset +case=reset_floor_a+reset_floor_b +seed=42 +ready=random",
      "+test=tx_reset +case=tx_reset_floor+workload +seed=51",
      "+test=restore +case=restore+floor_traffic+command_floor +seed=61",
      "+test=restore +case=command_floor+floor_traffic+restore +seed=62 +ready=random",
      "+test=clipped +seed=71"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grundy_xpic_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
