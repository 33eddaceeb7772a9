# SYNTHESIS
set abc_delay_ps 1250

# FLOORPLAN
# Each stage's thread count is fixed, since placement and routing differ with it.
set floorplan_threads 8
# The core is sized from the scan netlist. Its width over height lets the lanes
# stand side by side above the middle of the macro row.
set core_utilization 0.65
set core_aspect 1.15
set core_margin 0.54
set tap_distance 25

# PLACEMENT
set place_threads 8
set signal_layers M2-M5
set global_route_adjustment 0.25
set place_density 0.70
set setup_margin 0.0
set hold_margin 10

# CLOCK TREE
set cts_threads 8
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# ROUTING
set route_threads 8
# Each threshold voltage has its own implant, so every gap takes the fill of
# its neighbours' flavour.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
