source flow/open.tcl
source flow/route_grid.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The global route's guides come with the database of the stage before, so
# detailed routing can be run again alone.

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route_wide_gcells $droute_gcell_factor -output_drc $level_dir/reports/5_route.drc.rpt -droute_end_iter $droute_end_iter -verbose 1
write_db $level_dir/5_route.odb
