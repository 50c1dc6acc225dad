{
  "top": "mma_tile",
  "files": [
    "rtl/mma_pkg.sv",
    "rtl/mma_clock_gate.sv",
    "rtl/mma_pe.sv",
    "rtl/mma_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "khaki_mma_tb",
    "files": [
      "rtl/mma_sync.sv",
      "rtl/mma_reset_sync.sv",
      "rtl/mma_fifo.sv",
      "rtl/mma_sram_256x128.sv",
      "rtl/mma_sram_256x256.sv",
      "rtl/mma_row_feeder.sv",
      "rtl/mma_col_feeder.sv",
      "rtl/mma_collector.sv",
      "rtl/mma_sequencer.sv",
      "rtl/mma_load_unit.sv",
      "rtl/mma_unload_unit.sv",
      "rtl/mma_config.sv",
      "rtl/mma_ring_node.sv",
      "rtl/khaki_mma.sv",
      "tb/mma_tb_pkg.sv",
      "tb/khaki_mma_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "instance": "dut.u_tile_0_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": ["constraints/mma_tile.sdc"]
  },
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
