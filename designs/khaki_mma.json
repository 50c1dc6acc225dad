{
  "top": "khaki_mma",
  "files": [
    "rtl/mma_pkg.sv",
    "rtl/mma_clock_gate.sv",
    "rtl/mma_sync.sv",
    "rtl/mma_reset_sync.sv",
    "rtl/mma_fifo.sv",
    "rtl/mma_sram_256x128.sv",
    "rtl/mma_sram_256x256.sv",
    "rtl/mma_pe.sv",
    "rtl/mma_tile.sv",
    "rtl/mma_row_feeder.sv",
    "rtl/mma_col_feeder.sv",
    "rtl/mma_collector.sv",
    "rtl/mma_sequencer.sv",
    "rtl/mma_load_unit.sv",
    "rtl/mma_unload_unit.sv",
    "rtl/mma_config.sv",
    "rtl/mma_ring_node.sv",
    "rtl/khaki_mma.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "khaki_mma_tb",
    "files": ["tb/mma_tb_pkg.sv", "tb/khaki_mma_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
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
  "model": "model/*.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256", "mma_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": ["constraints/khaki_mma.sdc"]
  },
  "goal": {"figure": "mac_utilization", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
