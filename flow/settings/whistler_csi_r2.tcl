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
# Core skew: on the first whole run's routed layout the flat timing check read
# 80.8 ps at SS and 88.2 ps at FF against 80. The latest sinks were the result
# stream's data_high registers and u_scheduler.pending_sinr_scale[8], behind a
# tap on the root's net, a 43 fF level-2 net of the data_high gate and a 96 fF
# level-1 net of the pending gate, each driven by a BUFx12; the earliest at FF
# were the clock pins of u_chan[0] and u_chan[1], 151.4 and 157.4 ps against
# 169.9 ps for the next SRAM, behind feeds padded with HB cells that speed up
# more at FF than the tree does. Those three drivers become BUFx16f, and the
# two feeds' last pad and feed buffer, and u_chan[0]'s HB3, change flavour
# (no move; a heavier flavour is slower). On that layout, with this list alone,
# the check read 75.8 ps at SS and 71.5 ps at FF, the SRAMs' hold at FF went
# from 32.2 and 26.5 to 21.2 and 21.7 ps, and the worst setup and hold stayed
# at +14.9 and +7.5 ps.
set eco_clock_resize {
  clkbuf_2_0_0_u_result_tx.data_clk_high BUFx16f_ASAP7_75t_SL
  clkbuf_1_0_0_u_scheduler.pending_clk BUFx16f_ASAP7_75t_SL
  clktap_early_79398_1 BUFx16f_ASAP7_75t_SL
  clkpad_early_129_1 HB3xp67_ASAP7_75t_R
  clkpad_early_129_2 BUFx2_ASAP7_75t_R
  clkpad_early_128_2 BUFx2_ASAP7_75t_R
  clkfeed_early_129 BUFx8_ASAP7_75t_L
  clkfeed_early_128 BUFx8_ASAP7_75t_L
}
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
# Mends after the repair (flow/top_eco_r2.tcl): slew at SS in ps, 20 ps under
# the kit's 320 ps (at 288 ps, the repair's own margin, the routed layout had
# nine more nets, all between 288 and 298 ps); register clock pins at SS in
# ps, against sign-off's 60 ps at TT (TT read 0.92 times SS on the two pins
# that were over); the hardened blocks whose neighbouring rows lose their
# clock cells.
set eco_mend_slew 300.0
set eco_mend_buffer BUFx6f_ASAP7_75t_L
set eco_mend_clock_slew 50.0
set eco_mend_clock_buffer BUFx4f_ASAP7_75t_SL
set eco_edge_masters {csi_mac_lane}

# GRID ECO
set grid_threads 8
