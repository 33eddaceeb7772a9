source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# REPAIR
# Every switching port gets its own buffer, and the scan enable a tree.
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $level_dir/3_place.odb
estimate_parasitics -placement
set report_stage 3_place
source flow/report.tcl
