# UNIT
# The new gates go under the registers' hierarchy. Each port of the unit is a
# released net, read at a register's pin or after a port's buffer, or a pin
# that the unit drives in place of its released net.
set eco2_prefix u_regs.u_transfer_gates.
set eco2_ports {
  ring_in_valid          port:ring_in_valid
  idle_seen_n            register:u_ring_node.idle_seen/QN
  execute_n              register:u_ring_node.execute/QN
  write_n                register:u_ring_node.write/QN
  length_n[0]            register:u_ring_node.length[0]/QN
  length_n[1]            register:u_ring_node.length[1]/QN
  length_n[2]            register:u_ring_node.length[2]/QN
  count_n[0]             register:u_ring_node.count[0]/QN
  count_n[1]             register:u_ring_node.count[1]/QN
  count_n[2]             register:u_ring_node.count[2]/QN
  count_n[3]             register:u_ring_node.count[3]/QN
  writes_left_n[0]       register:u_ring_node.writes_left[0]/QN
  writes_left_n[1]       register:u_ring_node.writes_left[1]/QN
  writes_left_n[2]       register:u_ring_node.writes_left[2]/QN
  config_pending_n       register:u_regs.config_pending/QN
  config_req_n           register:u_regs.config_req/QN
  config_ack_ring_n      register:u_regs.u_config_ack_sync.stage2/QN
  config_req_next        register:u_regs.config_req/D
  config_req_next_held   register:u_regs.config_req/D
  config_bank_enable     cell:u_regs.u_config_bank_gate.u_icg/ENA
  status_ack_n           register:u_regs.status_ack/QN
  status_ack_next        register:u_regs.status_ack/D
  status_ack_d_next      register:u_regs.status_ack_d/D
  status_copy_enable     cell:u_regs.u_status_copy_gate.u_icg/ENA
  status_ack_next_held   register:u_regs.status_ack/D
  status_copy_enable_held cell:u_regs.u_status_copy_gate.u_icg/ENA
  status_req_n           register:u_regs.status_req/QN
  status_req_next        register:u_regs.status_req/D
  status_bank_enable     cell:u_regs.u_status_bank_gate.u_icg/ENA
}

# PLACEMENT
# A new cell takes a run of fill of its own threshold voltage within
# eco2_reach um of its target.
set eco2_reach 40.0
set eco2_place_passes 20

# REPAIR
set eco2_threads 8
set eco2_hold_margin 15.0
set eco2_setup_margin 25.0
set eco2_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
