source flow/open.tcl
source flow/clock_procs.tcl
source flow/clock_trunk.tcl
source flow/scan_order.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# CLOCK WIRES
# Clock wires are estimated on M5, whose resistance the tree will see, rather
# than with the kit's average clock wire.
set_wire_rc -clock -layer M5

# EARLY SINKS
# Clock gates, SRAMs and lanes must be clocked ahead of the flops, by the
# gated subtree's delay, a fixed lead or the lane's own insertion. The tree
# builder would put them on a macro tree of their own, so they are taken off
# the port nets here and fed from the finished tree below.
set early_pins [dict create]
set port_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set port_name [get_full_name $port]
    set net [[$block findBTerm $port_name] getNet]
    lappend port_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ([is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        dict lappend early_pins $port_name $iterm
      }
    }
  }
}
dict for {port_name iterms} $early_pins {
  foreach iterm $iterms {
    $iterm disconnect
  }
  puts "tree: [llength $iterms] early clock pins of $port_name"
}

# GATE SIZE
# A gate drives the root of its subtree, which the kit's smallest gate does
# slowly at SS. Every gate is sized up, which keeps its function.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    $inst swapMaster $gate_master
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
puts "tree: [llength $gated_nets] clock gates"

# TREES
# The port nets carry only free flops now. Each gated net gets a subtree of
# its own, which the builder skips unless it is listed.
clock_tree_synthesis -clk_nets [join [concat $port_nets $gated_nets]] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -sink_clustering_enable -no_insertion_delay \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
tree_for_clones $clock_cluster_size
mend_leaves $clock_cluster_size
set core [$block getCoreArea]

# The builder may clone a gate with many sinks, and hangs the clone's clock pin
# on the gate's, which is off the tree here. Clones join their gate's port.
set gate_ports [dict create]
dict for {port_name iterms} $early_pins {
  foreach iterm $iterms {
    dict set gate_ports [[$iterm getInst] getName] $port_name
  }
}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![is_gate $inst] || [$clock_pin getNet] ne "NULL" || [dict exists $gate_ports [$inst getName]]} {
    continue
  }
  regsub {^clone_[0-9]+_} [$inst getName] {} original
  if {![dict exists $gate_ports $original]} {
    error "clock gate [$inst getName] has no clock"
  }
  dict lappend early_pins [dict get $gate_ports $original] $clock_pin
  puts "tree: clone [$inst getName] fed like $original"
}

# UPPER LEVELS
# The builder places its upper levels on an H-tree over the sinks' box, and
# legalization puts a buffer that lands on a lane into the gap between the
# lanes, where three levels of one branch stood in the released layout. Such
# buffers move out of the lanes' band, to the side of most of their loads.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    clear_lane_band [get_full_name $port] $clock_placed_levels
  }
}

# PORT BUFFERS
# The port's own driver would see both roots and the long wires to them. A
# strong buffer beside each clock pin takes that load.
set port_master [[ord::get_db] findMaster $clock_port_buffer]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block $port_master clkbuf_port_[$bterm getName]]
    set net [odb::dbNet_create $block clknet_port_[$bterm getName]]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [pin_center $bterm] x y
    $buffer setLocation [expr {max($x, [$core xMin])}] [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    tap_head [$bterm getName] $clock_tap_head_buffer $clock_tap_head_fraction
  }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# FEEDS
# Every early pin gets a feed buffer beside a tree buffer whose arrival, with
# the wire to the pin, comes before the pin's target. Delay cells beside the
# pin then make up the rest, which moves nothing else on the tree.
set pins [dict create]
dict for {port_name iterms} $early_pins {
  foreach iterm $iterms {
    dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $iterm $port_name]
  }
}

# Leaf buffers at the die's edges sit at the end of long wires. Those whose
# flops come late are fed like the gates.
foreach port_name [dict keys $early_pins] {
  lassign [clock_sinks [[$block findBTerm $port_name] getNet] 0] flops
  set mean [mean_arrival $flops]
  set late_leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_$port_name [$inst getName]]} {
      continue
    }
    lassign [clock_sinks [[$inst findITerm Y] getNet] 0] leaf_flops
    if {[llength $leaf_flops] > 0 && [mean_arrival $leaf_flops] > $mean + $clock_leaf_tolerance} {
      lappend late_leaves [$inst findITerm A]
    }
  }
  foreach iterm $late_leaves {
    $iterm disconnect
    dict set pins [[$iterm getInst] getName]/A [list $iterm $port_name]
  }
  puts "tree: [llength $late_leaves] late leaf buffers of $port_name"
}
set unit_delay [dict create]
foreach master $clock_delay_cells guess $clock_delay_guess {
  dict set unit_delay $master $guess
}
balance_early_pins $pins

# SCAN ORDER
# Scan hops carried 88% of release 1.2's hold cells. Once the clock arrivals
# stand, each chain is sorted by arrival in windows of scan_order_window
# elements, so that its hops mostly run from a later to an earlier clock.
order_scan_chains $::env(SCAN_CHAINS) $scan_order_window $::env(SCAN_FIRST_STAGES) $::env(BLOCK_SCAN_FLOPS)
estimate_parasitics -placement

# FIGURES
report_clock_balance stdout
write_db $level_dir/4_1_tree.odb
