source flow/open.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# The instances' supply pins are let go while the placer runs and joined again
# after it. Each timing-driven pass rebuffers nets, and after each change the
# resizer re-times every pin on VDD and VSS (about 79,000 each on the top),
# which took two thirds of the stage's time. A net's pins are joined again in
# the reverse of their order, since each join puts the pin at the head of the
# net's list: the list, and so the database, comes out as before.
set block [ord::get_db_block]
set supply_pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    lappend supply_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name]
  }
}
foreach pin $supply_pins {
  lassign $pin inst_name pin_name net_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}

global_placement -density $place_density -timing_driven -routability_driven

# Buffers that the placer removed are skipped; those that it added stay
# unconnected, as without this, until the supply connection ahead of routing.
foreach pin [lreverse $supply_pins] {
  lassign $pin inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL"} {
    [$inst findITerm $pin_name] connect [$block findNet $net_name]
  }
}

write_db $level_dir/3_1_gpl.odb
