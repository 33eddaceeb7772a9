source flow/open.tcl
# The tree was balanced with M5 wires. Routed freely, the clock nets took M2
# to M4 in places and came up to 104 ps later at FF, most behind the gates.
# The congestion passes move even the nets held to M5 to M7 down again (up to
# 261 ps late at FF after 20 passes), unless the router weighs each layer's
# resistance; with that, the sinks came within 3 ps of the tree's figures.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# The top's grid takes more of M5 and M6 than the lane's, and its via stacks
# from M2 to M5 block M3 and M4, so the margin left on each layer is smaller.
# Edges still over capacity after the congestion passes are left to the
# detailed router, whose violation count is the judge.
set_global_routing_layer_adjustment $signal_layers $top_route_adjustment
global_route -congestion_iterations 20 -allow_congestion -resistance_aware -verbose \
  -congestion_report_file $level_dir/reports/5_grt.congestion.rpt
estimate_parasitics -global_routing

# REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set report_stage 5_grt
source flow/report.tcl
write_db $level_dir/5_grt.odb
