include = "signoff/csi_mac_lane.limits.toml"
design = "designs/csi_mac_lane.json"

[files]
synth = "build/flow/csi_mac_lane/1_synth.v"
odb = "build/flow/csi_mac_lane/6_final.odb"
gds = "build/flow/csi_mac_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csi_mac_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_mac_lane.shift.sdc"]

# Port budgets of the partition: half a period on each side of every port.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# The top's bench tests both lanes where they stand in the array.
[[extra_bench]]
top = "whistler_csi_tb"
files = [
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
  "tb/whistler_csi_tb.sv",
]
plusargs = [
  "+test=workload",
  "+test=backpressure",
  "+test=broken",
  "+test=readmeet",
  "+test=ring",
  "+test=reset",
  "+test=select",
  "+test=barrier",
  "+test=spread",
]

# Macros of the top's bench, simulated by the team's own models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the lane's chain segment after synthesis"
