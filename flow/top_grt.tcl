source flow/open.tcl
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

# SPREAD
# Cells whose centre lies in grt_spread_window (x0 y0 x1 y1, um) get
# grt_spread_padding sites of padding on each side before legalization. Detailed
# routing of the last run left all of its 41 violations at the mouth of the
# channel between u_chan[4] and u_chan[5], where about 140 read-multiplexer
# cells of five and six pins, their buffers and hold cells meet the pins of
# the two SRAMs; spreading them gives the router more tracks per pin there.
if {[llength $grt_spread_window] == 4} {
  lassign [lmap v $grt_spread_window {ord::microns_to_dbu $v}] wx0 wy0 wx1 wy1
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $wx0 && $cx <= $wx1 && $cy >= $wy0 && $cy <= $wy1} {
      lappend names [$inst getName]
    }
  }
  set cells {}
  foreach name $names {
    set cells [concat $cells [get_cells -quiet $name]]
  }
  if {[llength $names] == 0 || [llength $cells] != [llength $names]} {
    error "grt: [llength $names] cells in the spread window, [llength $cells] found by name"
  }
  set_placement_padding -instances $cells -left $grt_spread_padding -right $grt_spread_padding
  puts "grt: [llength $names] cells in the spread window get $grt_spread_padding sites of padding on each side"
}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set report_stage 5_grt
source flow/report.tcl
write_db $level_dir/5_grt.odb
