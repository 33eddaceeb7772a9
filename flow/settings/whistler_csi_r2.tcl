# Release 2.0 reads the released settings first and changes only what follows.
source flow/settings/whistler_csi.tcl

# SYNTHESIS

# FLOORPLAN
set floorplan_threads 8

# PLACEMENT
set place_threads 8

# CLOCK TREE
set tree_threads 8
# The register tree's root is a BUFx16f from the start, as the released ECO
# stage made it.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_head_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_head_fraction 0.0  ;# of the way from the port buffer to the root
set clock_placed_levels 3
# On release 2.0's tree, windows of 8, 24 and 48 elements left 5,959, 4,627 and
# 3,984 scan inputs under the hold margin of 15 ps (7,181 in stitch order),
# for 5.1, 13.8 and 26.7 mm more hop wire (44.5 mm in stitch order).
set scan_order_window 24

# ROUTING
set grt_threads 8

# DETAILED ROUTE
set route_threads 8

# ECO
set eco_threads 8
set eco_clock_resize {}
# Release 2.0's first whole run left +10.9 ps after the repair at the released
# 5 ps margin (+8.9 ps in sign-off). At 22 ps the same routed database came to
# +12.0 ps in the stage and +15.4 ps in sign-off, against release 1.2's +15.0 ps.
set eco_setup_margin 22.0
# Threshold-voltage recovery after the ECO stage (ps at SS): release 1.2's
# worst path had +15.0 ps of setup slack, every swapped cell keeps its paths
# eco_power_floor ps clear of the clock, and its output slew keeps the ECO
# repair's margin of 10% under the kit's 320 ps.
set eco_power_slack 150.0
set eco_power_floor 100.0
set eco_power_slew 288.0
set eco_power_rounds 12

# GRID ECO
set grid_threads 8
