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
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/csi_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_select_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
