# SYNTHESIS
set abc_delay_ps 1250

# FLOORPLAN
# The macros sit flush with the core's south edge, so the die keeps only a
# narrow margin for the pins.
set core_utilization 0.53
set core_aspect 1.5
set core_margin 1.08
set sram_channel 8.0
set lane_gap 4.0
set lane_row_gap 6.0
set small_macro_gap 6.0
set small_macro_row_gap 6.0
set macro_halo 1.08
set tap_distance 25

# PLACEMENT
set signal_layers M2-M7
set global_route_adjustment 0.25
set place_density 0.60
set setup_margin 0.0
set hold_margin 10

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# ROUTING
# Each threshold voltage has its own implant, so every gap takes the fill of
# its neighbours' flavour.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
