source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $level_dir/reports/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set report_stage 5_grt
source flow/report.tcl

# FILL
# Fill and decap go in ahead of detailed routing, so that no wire is drawn
# where a decap's shapes would later land.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $level_dir/reports/5_route.drc.rpt -droute_end_iter 64 -verbose 1

write_db $level_dir/5_route.odb
