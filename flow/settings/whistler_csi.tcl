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
set clock_feed_buffer BUFx8_ASAP7_75t_L
set sram_clock_lead 25.0
set clock_feed_tolerance 8.0
set clock_feed_offset 25.0      ;# first guess of the feed buffer's delay, ps
set clock_wire_delay 0.0017     ;# Elmore delay of M5 clock wire, ps/um2
set clock_wire_penalty 0.1      ;# ps per um of feed wire
set clock_hold_margin 15
set hold_delay_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# ROUTING
# Each threshold voltage has its own implant, so every gap takes the fill of
# its neighbours' flavour.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
