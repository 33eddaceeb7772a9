# SYNTHESIS
set abc_delay_ps 1250

# FLOORPLAN
# Each stage's thread count is fixed, since placement and routing differ with it.
set floorplan_threads 8
# The macros sit flush with the core's south edge, so the die keeps only a
# narrow margin for the pins.
set core_utilization 0.53
set core_aspect 1.5
set core_margin 1.08
# The outline is frozen with the pin-order record: a core of 5,622 sites by
# 374 rows, a die of 305.748 x 204.120 um. The floorplan takes it as given and
# reports the starting utilization that it yields; with the list empty, the
# core is sized from the synthesized area at core_utilization instead.
set core_size {303.588 201.960}
set sram_channel 14.0
set lane_gap 4.0
# With the lanes 36 um above the SRAM row, global routing filled M4 and M6 to
# 90-99% over the whole band under them (x 50 to 160 um), where the operand
# buses cross, against 55-78% elsewhere, and detailed routing left its last
# violations where the channels' nets meet that band. Above the lanes the same
# layers were 22-66% full, so the lanes stand 14 um higher.
set lane_row_gap 50.0
set small_macro_gap 10.0
set small_macro_row_gap 6.0
set macro_halo 1.08
# Density ceiling (percent) over each channel's north mouth
set mouth_side 6.0
set mouth_depth 13.0
set mouth_density 50.0
set tap_distance 25

# PLACEMENT
set place_threads 8
set signal_layers M2-M7
set global_route_adjustment 0.25
set place_density 0.45
set setup_margin 0.0
set hold_margin 10

# CLOCK TREE
set tree_threads 8
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_port_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
set clock_cluster_size 12
set clock_cluster_diameter 30
set clock_gate_cell ICGx4_ASAP7_75t_SL
set sram_clock_lead 25.0
set clock_gate_lead 120.0       ;# ps, first guess of a gated subtree's delay
set clock_leaf_lead 60.0
set clock_leaf_tolerance 20.0
set clock_tap_buffer BUFx12_ASAP7_75t_SL
set clock_tap_fanout 6
set clock_tap_reach 60.0         ;# um, Manhattan, between the feeds of one tap
set clock_tap_relay 120.0        ;# um, Manhattan, most wire that a tap or relay drives to its feeds
set clock_leaf_reach 25.0        ;# um, leaf buffer to its flops' centre
set clock_leaf_span 50.0         ;# um, half perimeter of a leaf's flops
set clock_feed_buffer BUFx8_ASAP7_75t_SL
set clock_feed_delay 50.0       ;# ps, tap and feed buffer, first guess
set clock_relay_delay 30.0      ;# ps, each relay buffer, first guess
set clock_wire_drive 0.1        ;# ps/um, feed buffer into M5
set clock_wire_delay 0.0019     ;# ps/um2, Elmore delay of M5
set clock_feed_margin 25.0
set clock_delay_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set clock_delay_guess {18.0 30.0 45.0 60.0 80.0}
set clock_balance_tolerance 10.0
set clock_hold_margin 15
set hold_delay_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# ROUTING
set grt_threads 8
set clock_layers M5-M7
set top_route_adjustment 0.15
# Repair at global routing (flow/top_grt.tcl). On the last run's routed layout,
# extraction read setup 31 ps and hold 15 ps worse than the global route's
# estimate (0.0 and -0.9 ps there), and 560 pins over the slew limit at SS.
set grt_setup_margin 25.0
set grt_hold_margin 22.0
# With a slew margin of 10%, the layout of aee98ad still had 6 data pins at 320
# to 353 ps at SS: extraction read up to 22% more than this estimate there.
set grt_slew_margin 20
set grt_cap_margin 10

# Each threshold voltage has its own implant, so every gap takes the fill of
# its neighbours' flavour.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# DETAILED ROUTE
# Detailed routing runs until no violation is left. On the layout of 7e295ae
# the count halved with each pass from the fifth (435, 155, 89, 47, 25), and a
# stalled pass took about six minutes, so 30 passes bound the stage's time. At
# 12 threads it took up to 43.6 GB of this machine's 47 GB, so it runs on 8.
set route_threads 8
set droute_end_iter 30
# The detailed router keeps every worker of a checkerboard colour in memory
# until the colour is done (flow/route_grid.tcl), about a thousand workers a
# colour on the global route's gcells of 0.57 um, so the stage took 39.0 GB
# and the ECO stage's route 41.2 GB on 4, 8 or 12 threads alike. On gcells
# twice as wide and tall, the first pass of the signed-off layout's route took
# 16.7 GB at 30% against 29.2 GB, with 5,064 violations there against 7,271.
set droute_gcell_factor 2

# ECO
set eco_threads 8
# The routed layout's slew, setup and hold misses are repaired on extracted
# wires (eco_repair 1): slew and load by the design repair, setup by the moves
# in eco_setup_moves, hold by delay cells. The margins are in ps and, for slew
# and load, in percent of the limit. The stage stops if the global router takes
# up the wires of more than eco_max_rerouted nets.
set eco_repair 1
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 5.0
set eco_setup_moves vt_swap,sizeup
set eco_hold_margin 8.0
# A BUFx16f at the register tree's root took 8.8 ps off the latest core flop's
# insertion at SS on the routed layout (a what-if on its final netlist and
# parasitics), and an upsized trunk buffer only 1 ps.
set eco_clock_resize {clkbuf_0_core_clk BUFx16f_ASAP7_75t_SL}
set eco_max_rerouted 3000
# The ECO stage routes again the nets that each violation of detailed routing
# names, and in each further round also the small signal nets of every cell
# within a window that widens by eco_drc_window um. On the top one round's
# detailed route takes about an hour and a half (after the repair, its first
# pass counted 8,705 violations and each pass took about a quarter of an hour),
# so the stage runs one round.
set eco_drc_window 1.0
set eco_drc_rounds 1
set eco_window_max_pins 8
# Cells in this window (x0 y0 x1 y1, um) get eco_spread_padding sites of
# padding on each side and are placed again. The channel mouths now get their
# room at the floorplan, so no window is set.
set eco_spread_window {}
set eco_spread_padding 2

# GRID ECO
# The final stage runs with the grid's thread count.
set grid_threads 8
# The M8 and M9 meshes drawn again on the routed database: straps of
# grid_upper_width um, grid_upper_gap um from the other net's (the kit's
# largest width and its spacing for wide metal), VDD centre lines from the
# floorplan's (um from the die's origin).
set grid_upper_width 2.0
set grid_upper_gap 1.0
set grid_m9_vdd_centre 28.08
set grid_m8_vdd_centre 198.08
