{
  "top": "whistler_csi",
  "files": [
    "build/eco2/rtl/csi_sram_256x128.sv",
    "build/eco2/rtl/csi_sram_256x32.sv",
    "build/eco2/rtl/csi_sram_128x64.sv",
    "build/eco2/rtl/csi_clock_gate.sv",
    "build/eco2/rtl/csi_sync.sv",
    "build/eco2/rtl/csi_reset_sync.sv",
    "build/eco2/rtl/csi_mac_lane.sv",
    "build/eco2/rtl/csi_mac_array.sv",
    "build/eco2/rtl/csi_srs_ingest.sv",
    "build/eco2/rtl/csi_chan_store.sv",
    "build/eco2/rtl/csi_read_port.sv",
    "build/eco2/rtl/csi_gram_tracker.sv",
    "build/eco2/rtl/csi_argmax.sv",
    "build/eco2/rtl/csi_rsqrt.sv",
    "build/eco2/rtl/csi_selector.sv",
    "build/eco2/rtl/csi_selection_number.sv",
    "build/eco2/rtl/csi_result_tx.sv",
    "build/eco2/rtl/csi_scheduler.sv",
    "build/eco2/rtl/csi_ring_node.sv",
    "build/eco2/rtl/csi_regs.sv",
    "build/eco2/rtl/whistler_csi.sv"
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
    "files": ["build/eco2/tb/whistler_csi_tb.sv"],
    "inc": [],
    "data": ["tests/cases/eco1", "tests/cases/eco2"],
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
      "+test=spread",
      "+test=numbering",
      "+test=configuration +cases=eco2",
      "+test=status +cases=eco2"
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
