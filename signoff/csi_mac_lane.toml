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

# The lane's own bench checks its outputs in every cycle, which the top's bench can't see while a lane idles.
[[extra_bench]]
top = "csi_mac_lane_tb"
files = ["tb/csi_mac_lane_tb.sv"]
plusargs = ["+test=random", "+test=dense", "+test=sparse", "+test=fullscale"]

# The bench's macros, simulated by the team's own models.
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
