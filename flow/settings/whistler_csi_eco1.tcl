# UNIT
# The new unit's cells go under the result stream's hierarchy, so that the
# flops keep the names that synthesis of the patched RTL gives them.
set eco1_prefix u_result_tx.u_number.
set eco1_field_register u_result_tx.data_high
set eco1_field_low 38
set eco1_late_port res_ready

# Registers of the result stream that the unit reads, by port of the unit
set eco1_inputs {
  state u_result_tx.state
  kind u_result_tx.kind
  send_bank u_result_tx.send_bank
  pending_layers u_result_tx.pending_layers
  beat u_result_tx.beat
  layer u_result_tx.layer
  layers u_result_tx.layers
  advance u_result_tx.select_done
}

# CELLS
set eco1_inverter INVx1_ASAP7_75t_L
set eco1_or OR2x2_ASAP7_75t_L
set eco1_and_or {2 AO21x1_ASAP7_75t_L 3 AO31x2_ASAP7_75t_L}
set eco1_scan_flop SDFHx1_ASAP7_75t_L

# CLOCK AND SCAN
# New flops take the ungated leaves of these registers, at most
# eco1_leaf_sinks new sinks a leaf, and join the scan chain ahead of
# eco1_chain_anchor.
set eco1_leaf_registers {
  u_result_tx.state* u_result_tx.kind* u_result_tx.beat* u_result_tx.layer*
  u_result_tx.layers* u_result_tx.pending* u_result_tx.send_bank* u_result_tx.res_valid*
  u_result_tx.res_last* u_result_tx.subband* u_result_tx.capture_* u_result_tx.fx_req*
}
set eco1_leaf_sinks 2
set eco1_chain_anchor {u_result_tx.state[1]}

# PLACEMENT
# Fill cells are lifted within eco1_window um of the new cells' first places
# and put back where no new cell landed.
set eco1_window 4.0
set eco1_place_passes 30

# REPAIR
# A new input under the hold margin gets delay cells, the smallest first,
# until it clears the margin.
set eco1_threads 8
set eco1_hold_margin 15.0
set eco1_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTE
# The signal nets of every cell within eco1_neighbour um of a new cell are
# routed again with the new nets, so that the router can move them to reach
# the new pins.
set eco1_neighbour 0.5
set eco1_neighbour_max_pins 8
# A neighbour's net stays as routed where res_ready reaches it or its setup
# slack on estimated wires is under this floor (ps). Taken up with the rest,
# the nets of the res_ready paths came back longer, and data_high[58] lost
# 17.7 ps at SS in the stage's own report.
set eco1_neighbour_slack 100.0
