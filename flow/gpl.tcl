source flow/open.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_placement -density $place_density -timing_driven -routability_driven

write_db $level_dir/3_1_gpl.odb
