source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS
# The routed layout is extracted as the sign-off reads it, so that the last
# misses are judged on real wires rather than on estimates.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_routed $level_dir/5_1_eco.before.spef
set report_stage 5_1_eco.before
source flow/report.tcl

# REPAIR
# Cells that move or appear lose their wires, and the router joins them
# again. Everything else keeps its routing.
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $level_dir/reports/5_1_eco.drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
global_connect
check_antennas -report_file $level_dir/reports/5_1_eco.antenna.rpt

extract_routed $level_dir/5_1_eco.spef
set report_stage 5_1_eco
source flow/report.tcl
write_db $level_dir/5_1_eco.odb
