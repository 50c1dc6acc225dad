{
  "top": "khaki_mma",
  "files": [
    "build/eco/src/rtl/mma_pkg.sv",
    "build/eco/src/rtl/mma_clock_gate.sv",
    "build/eco/src/rtl/mma_sync.sv",
    "build/eco/src/rtl/mma_reset_sync.sv",
    "build/eco/src/rtl/mma_fifo.sv",
    "build/eco/src/rtl/mma_sram_256x128.sv",
    "build/eco/src/rtl/mma_sram_256x256.sv",
    "build/eco/src/rtl/mma_pe.sv",
    "build/eco/src/rtl/mma_tile.sv",
    "build/eco/src/rtl/mma_row_feeder.sv",
    "build/eco/src/rtl/mma_col_feeder.sv",
    "build/eco/src/rtl/mma_collector.sv",
    "build/eco/src/rtl/mma_sequencer.sv",
    "build/eco/src/rtl/mma_load_unit.sv",
    "build/eco/src/rtl/mma_unload_unit.sv",
    "build/eco/src/rtl/mma_config.sv",
    "build/eco/src/rtl/mma_ring_node.sv",
    "build/eco/src/rtl/khaki_mma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "khaki_mma_tb",
    "files": [
      "build/eco/src/tb/mma_tb_pkg.sv",
      "build/eco/src/tb/khaki_mma_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/*.hex"
    ],
    "plusargs": [
      "+test=basic",
      "+test=falling",
      "+test=remap",
      "+test=midwrite",
      "+test=inject",
      "+test=slots",
      "+test=startup",
      "+test=ring",
      "+test=reset",
      "+test=backpressure",
      "+test=workload",
      "+test=handover"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/*.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "mma_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/khaki_mma.sdc"
    ]
  },
  "goal": {
    "figure": "mac_utilization",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}