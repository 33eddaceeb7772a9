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
    "top": "csi_mac_lane_tb",
    "files": [
      "tb/csi_mac_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=dense",
      "+test=sparse",
      "+test=fullscale"
    ]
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
