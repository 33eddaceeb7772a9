include = ["signoff/whistler_csi.limits.toml", "signoff/whistler_csi.power.toml"]
name = "whistler_csi-eco2"
design = "designs/whistler_csi_eco2.json"
patience = 3

[vars]
layout = "build/flow/whistler_csi_eco2"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# ECO
# Release 2.1 is release 2.0's final database with the two ring transfers
# repaired. Every released cell keeps its place, and the pins, pin order,
# outline and clock tree stay as released, but for the two gates removed.
[frozen]
start = "build/flow/whistler_csi_r2/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["_132618_", "_132683_"]
reason = "the two released gates that drove only the enables that the new gates take over are removed, and the fill cells under the new gates are replaced"

# The ECO's own bounds, from its estimate before the first run: the unit's 41
# gates and up to 10 delay cells, a few released gates left driving nothing,
# and the nets of the unit's pins.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

[[mode]]
name = "func"
sdc = ["constraints/whistler_csi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whistler_csi.shift.sdc"]

# PORTS
# The interface budgets stand in the limits. Each end of a scan chain gets half a period of its chain's clock, and
# every other port gets half the period while the chains shift.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Clocks, resets and test pins carry the same driver and load as the interfaces.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "csi_mac_lane"
lef = "build/flow/csi_mac_lane/csi_mac_lane.lef"
gds = "build/flow/csi_mac_lane/6_final.gds"
lib = { SS = "build/flow/csi_mac_lane/csi_mac_lane_SS.lib", TT = "build/flow/csi_mac_lane/csi_mac_lane_TT.lib", FF = "build/flow/csi_mac_lane/csi_mac_lane_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_mac_array.u_lane[0]/scan_in" = 0, "u_mac_array.u_lane[1]/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches sixteen chains after synthesis, each lane's scan input joined to its chain where the RTL ties it low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req", "u_regs.config_ack", "u_regs.status_req", "u_regs.status_ack"]
reason = "request and acknowledge of the two four-phase transfers between the ring and the core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_bank", "u_regs.status_bank"]
reason = "held banks, copied whole once the synchronized request is seen"
