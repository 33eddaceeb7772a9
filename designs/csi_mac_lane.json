{
  "top": "csi_mac_lane",
  "files": [
    "rtl/csi_mac_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "whistler_csi_tb",
    "files": [
      "rtl/csi_sram_256x128.sv",
      "rtl/csi_sram_256x32.sv",
      "rtl/csi_sram_128x64.sv",
      "rtl/csi_clock_gate.sv",
      "rtl/csi_sync.sv",
      "rtl/csi_reset_sync.sv",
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
      "rtl/whistler_csi.sv",
      "tb/whistler_csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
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
    ],
    "instance": "dut.u_mac_array.u_lane[0]"
  },
  "spec": "doc/plan.rst",
  "model": "model/csi_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/csi_mac_lane.tcl",
    "sdc": [
      "constraints/csi_mac_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
