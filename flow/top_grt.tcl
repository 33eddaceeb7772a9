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

# SPREAD
# Detailed routing leaves its last violations at the north mouths of the
# channels between the channel SRAMs, where read-multiplexer cells of five and
# six pins, their buffers and hold cells meet the pins of two SRAMs. Padding a
# window over one mouth (x 128 to 146 um) moved that run's 41 violations to the
# next mouth and just west of the window (97 violations at two mouths). Every
# mouth therefore gets a window: between two SRAMs of grt_spread_macros whose
# facing edges lie grt_spread_gap (least and most, um) apart, from grt_spread_side um
# inside each SRAM's edge and from the SRAMs' top to grt_spread_depth um above
# it. Cells whose centre lies in a window get grt_spread_padding sites of
# padding on each side before legalization.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $grt_spread_macros [$inst getName]]} {
    lappend srams [$inst getBBox]
  }
}
set windows {}
foreach left $srams {
  foreach right $srams {
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {$gap >= [ord::microns_to_dbu [lindex $grt_spread_gap 0]] && $gap <= [ord::microns_to_dbu [lindex $grt_spread_gap 1]]
        && [$left yMax] == [$right yMax]} {
      lappend windows [list [expr {[$left xMax] - [ord::microns_to_dbu $grt_spread_side]}] [$left yMax] \
        [expr {[$right xMin] + [ord::microns_to_dbu $grt_spread_side]}] [expr {[$left yMax] + [ord::microns_to_dbu $grt_spread_depth]}]]
    }
  }
}
if {[llength $windows] == 0} {
  error "grt: no channel between the SRAMs of $grt_spread_macros"
}
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [pin_center $inst] cx cy
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$cx >= $wx0 && $cx <= $wx1 && $cy >= $wy0 && $cy <= $wy1} {
      lappend names [$inst getName]
      break
    }
  }
}
set cells {}
foreach name $names {
  set cells [concat $cells [get_cells -quiet $name]]
}
if {[llength $names] == 0 || [llength $cells] != [llength $names]} {
  error "grt: [llength $names] cells in the spread windows, [llength $cells] found by name"
}
set_placement_padding -instances $cells -left $grt_spread_padding -right $grt_spread_padding
foreach window $windows {
  puts "grt: spread window [join [lmap v $window {format %.2f [ord::dbu_to_microns $v]}] { }] um"
}
puts "grt: [llength $names] cells in [llength $windows] spread windows get $grt_spread_padding sites of padding on each side"
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set report_stage 5_grt
source flow/report.tcl
write_db $level_dir/5_grt.odb
