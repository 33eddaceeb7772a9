source flow/open.tcl
source flow/clock_procs.tcl
# The tree was balanced with M5 wires. Routed freely, the clock nets took M2
# to M4 in places and came up to 104 ps later at FF, most behind the gates.
# The congestion passes move even the nets held to M5 to M7 down again (up to
# 261 ps late at FF after 20 passes), unless the router weighs each layer's
# resistance; with that, the sinks came within 3 ps of the tree's figures.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# NON-DEFAULT RULES
# The tree builder gives its root nets double spacing. With it, the global
# route of the run from 0a37c4a left one such net, a 9-pin root of a gated
# subtree, with a usage of 200 on an edge of capacity 20, and the repair below
# then stopped with GRT-0183 (heap underflow in the maze route). The rule is
# taken off every net; the tree was balanced on M5 wires of default width.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: non-default rule taken off $ndr_nets nets"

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
# On the routed layout of the last run, extraction gave setup 31 ps and hold
# 15 ps worse than this stage's estimate on the global route, and 222 nets
# (most of them long nets driven by the placement's small buffers) and the
# test_mode net over the slew limit. The repair here therefore works with the
# margins grt_setup_margin and grt_hold_margin (ps), and repairs slew and load
# with grt_slew_margin and grt_cap_margin (percent of the limit) on the routed
# estimate. The functional constraints hold test_mode at 0, which hides its
# net (one port to every clock gate's test enable) from the design repair; it
# is freed for that step alone.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $grt_hold_margin

# LEGALIZATION
# The channel mouths get their room from the floorplan's partial blockages.
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set report_stage 5_grt
source flow/report.tcl
write_db $level_dir/5_grt.odb
