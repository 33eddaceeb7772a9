{
  "top": "whistler_csi",
  "files": [
    "rtl/csi_sram_256x128.sv",
    "rtl/csi_sram_256x32.sv",
    "rtl/csi_sram_128x64.sv",
    "rtl/csi_clock_gate.sv",
    "rtl/csi_sync.sv",
    "rtl/csi_reset_sync.sv",
    "rtl/csi_mac_lane.sv",
    "rtl/csi_mac_array.sv",
    "rtl/csi_srs_ingest.sv",
    "rtl/csi_chan_store.sv",
    "rtl/csi_read_port.sv",
    "rtl/csi_gram_tracker.sv",
    "rtl/csi_argmax.sv",
    "rtl/csi_rsqrt.sv",
    "rtl/csi_selector.sv",
    "rtl/csi_result_tx.sv",
    "rtl/csi_scheduler.sv",
    "rtl/csi_ring_node.sv",
    "rtl/csi_regs.sv",
    "rtl/whistler_csi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "whistler_csi_tb",
    "files": ["tb/whistler_csi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=broken",
      "+test=readmeet",
      "+test=ring",
      "+test=reset",
      "+test=select",
      "+test=barrier",
      "+test=spread"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csi_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64", "csi_mac_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/whistler_csi.tcl", "sdc": ["constraints/whistler_csi.func.sdc"]},
  "goal": {"figure": "bench_select_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
