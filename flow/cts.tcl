source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance the tree will see, rather
# than with the kit's average clock wire.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# The constraints are read again once the tree stands, so that port budgets
# follow the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_clock_nets
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $level_dir/4_cts.odb
estimate_parasitics -placement
report_clock_skew
report_clock_latency
set report_stage 4_cts
source flow/report.tcl
