# CELL KINDS
proc is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDF* $name] || [string match DFF* $name]}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TREE WALK
# Flop clock pins below a net through buffers, and the gates met on the way.
# With through_gates set, the walk goes on below the gates.
proc clock_sinks {net through_gates} {
  set flops {}
  set gates {}
  if {$net eq "NULL"} {
    return [list $flops $gates]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $inst] && $pin eq "CLK"} {
      lappend flops [$inst getName]/CLK
    } elseif {[is_gate $inst] && $pin eq "CLK"} {
      lappend gates $inst
      if {$through_gates} {
        lassign [clock_sinks [[$inst findITerm GCLK] getNet] 1] below
        set flops [concat $flops $below]
      }
    } elseif {[is_clock_buffer $inst] && $pin eq "A"} {
      lassign [clock_sinks [[$inst findITerm Y] getNet] $through_gates] below_flops below_gates
      set flops [concat $flops $below_flops]
      set gates [concat $gates $below_gates]
    }
  }
  return [list $flops $gates]
}

# ARRIVALS
proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin"
  }
  return $value
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc arrival_range {pins} {
  set values [lsort -real [lmap pin $pins {arrival $pin}]]
  return [list [lindex $values 0] [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}] [lindex $values end]]
}

proc lib_insertion {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set values {}
  foreach {match value} [regexp -all -inline {max_clock_tree_path;[^\}]*?values\("([0-9.]+)"\)} $text] {
    lappend values $value
  }
  if {[llength $values] == 0} {
    error "no max_clock_tree_path in $lib_file"
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# EARLY PINS
# Clock gates, SRAM and lane clock pins, each with the port that clocks it.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc early_pins {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_gate $inst]} {
      set iterms [list [$inst findITerm CLK]]
    } elseif {[[$inst getMaster] isBlock]} {
      set iterms {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
          lappend iterms $iterm
        }
      }
    } else {
      continue
    }
    foreach iterm $iterms {
      set port [clock_port_of $iterm]
      if {$port ne ""} {
        dict set pins [$inst getName]/[[$iterm getMTerm] getName] [list $iterm $port]
      }
    }
  }
  return $pins
}

# TARGETS
# A gate's flops land on the free flops' mean, an SRAM comes the lead ahead of
# it, and a lane its own insertion ahead. The result maps each pin to
# {kind arrival target}.
proc free_means {} {
  set block [ord::get_db_block]
  set means [dict create]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set port_name [get_full_name $port]
      lassign [clock_sinks [[$block findBTerm $port_name] getNet] 0] flops
      dict set means $port_name [mean_arrival $flops]
    }
  }
  return $means
}

proc clock_targets {pins} {
  set means [free_means]
  set lane_master [file rootname [file tail [lindex $::env(BLOCK_LEFS) 0]]]
  set lane_insertion [lib_insertion [lindex $::env(BLOCK_SS_LIBS) 0]]
  set targets [dict create]
  dict for {pin entry} $pins {
    lassign $entry iterm port
    set inst [$iterm getInst]
    set mean [dict get $means $port]
    if {[is_gate $inst] || [is_clock_buffer $inst]} {
      set output [expr {[is_gate $inst] ? "GCLK" : "Y"}]
      lassign [clock_sinks [[$inst findITerm $output] getNet] 1] flops
      if {[llength $flops] == 0} {
        continue
      }
      set kind [expr {[is_gate $inst] ? "gate" : "leaf"}]
      set lead [expr {[mean_arrival $flops] - [arrival $pin]}]
    } elseif {[[$inst getMaster] getName] eq $lane_master} {
      set kind lane
      set lead $lane_insertion
    } else {
      set kind sram
      set lead $::sram_clock_lead
    }
    dict set targets $pin [list $kind [arrival $pin] [expr {$mean - $lead}]]
  }
  return $targets
}

# FEED SOURCES
# Nets of the free tree, each with its driver's output arrival and place.
# Feed and delay cells are left out.
proc tree_sources {net} {
  set sources {}
  if {$net eq "NULL"} {
    return $sources
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    lassign [pin_center $inst] x y
    lappend sources [list $net [arrival [$inst getName]/Y] $x $y]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_clock_buffer $inst] || [string match clk*_early_* [$inst getName]]} {
      continue
    }
    set sources [concat $sources [tree_sources [[$inst findITerm Y] getNet]]]
  }
  return $sources
}

# A distant feed hangs behind relays, so its wire is estimated as spans of at
# most clock_tap_relay um with a relay between them, not as one long wire.
proc feed_estimate {source x y} {
  lassign $source net value source_x source_y
  set length [expr {(abs($source_x - $x) + abs($source_y - $y)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set segments [expr {max(1, int(ceil($length / $::clock_tap_relay)))}]
  set span [expr {$length / $segments}]
  set wire [expr {$::clock_wire_drive * $span + $::clock_wire_delay * $span * $span}]
  return [expr {$value + $::clock_feed_delay + ($segments - 1) * $::clock_relay_delay + $segments * $wire}]
}

# The latest source that still comes a margin ahead of the target, else the
# earliest one.
proc pick_source {sources target x y correction} {
  set best ""
  set best_value -1e9
  set earliest ""
  set earliest_value 1e9
  foreach source $sources {
    set value [expr {[feed_estimate $source $x $y] + $correction}]
    if {$value <= $target - $::clock_feed_margin && $value > $best_value} {
      set best $source
      set best_value $value
    }
    if {$value < $earliest_value} {
      set earliest $source
      set earliest_value $value
    }
  }
  return [expr {$best ne "" ? $best : $earliest}]
}

# CHAINS
# A pin hangs on a tap of its source net through delay cells and then a feed
# buffer, all beside the pin. The feed buffer drives the pin itself, because a
# BUFx2 at an SRAM clock pin took about 85 ps at SS, a step that those pins
# could never settle within the tolerance. Cell names carry the pin's index, so
# that a chain can be found again.
proc feed_buffer {index pin_x pin_y} {
  set block [ord::get_db_block]
  set feed [$block findInst clkfeed_early_$index]
  if {$feed eq "NULL"} {
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_feed_buffer] clkfeed_early_$index]
    set feed_net [odb::dbNet_create $block clknet_early_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
  } else {
    [$feed findITerm A] disconnect
  }
  $feed setLocation $pin_x $pin_y
  $feed setPlacementStatus PLACED
  return $feed
}

# Feeds share tap buffers on each tree net, so that the tree sees a single
# extra load for every few feeds wherever it is tapped. A tap takes a feed only
# if the feed's pin lies within clock_tap_reach um (Manhattan) of every feed
# that it drives already, and within clock_tap_relay um of the tap or its last
# relay, so that no tap net spans the die. The second test also keeps a tap
# whose feeds have all moved elsewhere from taking a pin far from its relays.
# A tap stands beside its source; when the first feed's pin lies further than
# clock_tap_relay um away, relay buffers of the tap's size stand on the way at
# most that far apart, and the feeds hang on the last relay's net.
proc tap_end {tap} {
  set net [[$tap findITerm Y] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match clkrelay_early_* [[[lindex $loads 0] getInst] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      return $net
    }
  }
}

proc feed_tap {net x y pin_x pin_y} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::clock_tap_reach]
  set slot 0
  while {1} {
    set name clktap_early_[$net getId]_$slot
    set tap [$block findInst $name]
    if {$tap eq "NULL"} {
      set master [[ord::get_db] findMaster $::clock_tap_buffer]
      set tap [odb::dbInst_create $block $master $name]
      set tap_net [odb::dbNet_create $block clknet_tap_early_[$net getId]_$slot]
      $tap_net setSigType CLOCK
      [$tap findITerm A] connect $net
      [$tap findITerm Y] connect $tap_net
      $tap setLocation $x $y
      $tap setPlacementStatus PLACED
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      set relays [expr {int(ceil($distance / double([ord::microns_to_dbu $::clock_tap_relay]))) - 1}]
      for {set step 1} {$step <= $relays} {incr step} {
        set fraction [expr {double($step) / ($relays + 1)}]
        set relay [odb::dbInst_create $block $master clkrelay_early_[$net getId]_${slot}_$step]
        set relay_net [odb::dbNet_create $block clknet_relay_early_[$net getId]_${slot}_$step]
        $relay_net setSigType CLOCK
        [$relay findITerm A] connect $tap_net
        [$relay findITerm Y] connect $relay_net
        $relay setLocation [expr {int($x + $fraction * ($pin_x - $x))}] [expr {int($y + $fraction * ($pin_y - $y))}]
        $relay setPlacementStatus PLACED
        set tap_net $relay_net
      }
      return $tap_net
    }
    set tap_net [tap_end $tap]
    if {[llength [$tap_net getITerms]] - 1 < $::clock_tap_fanout} {
      lassign [pin_center [[$tap_net getFirstOutput] getInst]] end_x end_y
      set near [expr {abs($end_x - $pin_x) + abs($end_y - $pin_y) <= [ord::microns_to_dbu $::clock_tap_relay]}]
      foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [pin_center [$iterm getInst]] feed_x feed_y
          if {abs($feed_x - $pin_x) + abs($feed_y - $pin_y) > $reach} {
            set near 0
          }
        }
      }
      if {$near} {
        return $tap_net
      }
    }
    incr slot
  }
}

proc pad_cells {delay} {
  set buffer [lindex $::clock_delay_cells 0]
  set step [dict get $::unit_delay $buffer]
  set cells {}
  set remaining $delay
  foreach master [lreverse [lrange $::clock_delay_cells 1 end]] {
    while {$remaining - [dict get $::unit_delay $master] >= $step * 0.5} {
      lappend cells $master
      set remaining [expr {$remaining - [dict get $::unit_delay $master]}]
    }
  }
  while {$remaining >= $step * 0.5} {
    lappend cells $buffer
    set remaining [expr {$remaining - $step}]
  }
  return $cells
}

proc chain_delay {index} {
  set block [ord::get_db_block]
  set total 0.0
  set step 0
  while {[set cell [$block findInst clkpad_early_${index}_$step]] ne "NULL"} {
    set total [expr {$total + [dict get $::unit_delay [[$cell getMaster] getName]]}]
    incr step
  }
  return $total
}

proc set_pad {index iterm delay source} {
  set block [ord::get_db_block]
  set step 0
  while {[set cell [$block findInst clkpad_early_${index}_$step]] ne "NULL"} {
    odb::dbInst_destroy $cell
    set net [$block findNet clknet_pad_early_${index}_$step]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr step
  }
  lassign [pin_center $iterm] pin_x pin_y
  set feed [feed_buffer $index $pin_x $pin_y]
  lassign $source net value x y
  set input [feed_tap $net $x $y $pin_x $pin_y]
  set step 0
  foreach master [pad_cells $delay] {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkpad_early_${index}_$step]
    set net [odb::dbNet_create $block clknet_pad_early_${index}_$step]
    $net setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $net
    $cell setLocation $pin_x $pin_y
    $cell setPlacementStatus PLACED
    set input $net
    incr step
  }
  [$feed findITerm A] connect $input
  $iterm disconnect
  $iterm connect [[$feed findITerm Y] getNet]
}

proc measure_unit_delays {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkpad_early_* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set delay [expr {[arrival $name/Y] - [arrival $name/A]}]
    dict lappend sums [[$inst getMaster] getName] $delay
  }
  dict for {master values} $sums {
    dict set ::unit_delay $master [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  }
}

# BALANCE
proc balance_early_pins {pins} {
  set block [ord::get_db_block]
  set sources [dict create]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set port_name [get_full_name $port]
      set port_sources [tree_sources [[$block findBTerm $port_name] getNet]]
      dict set sources $port_name $port_sources
      set values [lsort -real [lmap source $port_sources {lindex $source 1}]]
      puts [format "tree: %d sources on %s, arrival %.1f to %.1f" [llength $values] $port_name [lindex $values 0] [lindex $values end]]
    }
  }

  # First feeds, with a guess of each gate's subtree delay, since a gate has
  # no useful arrival before it is fed
  set means [free_means]
  set lane_master [file rootname [file tail [lindex $::env(BLOCK_LEFS) 0]]]
  set lane_insertion [lib_insertion [lindex $::env(BLOCK_SS_LIBS) 0]]
  set index 0
  set state [dict create]
  dict for {pin entry} $pins {
    lassign $entry iterm port
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      set lead $::clock_gate_lead
    } elseif {[is_clock_buffer $inst]} {
      set lead $::clock_leaf_lead
    } elseif {[[$inst getMaster] getName] eq $lane_master} {
      set lead $lane_insertion
    } else {
      set lead $::sram_clock_lead
    }
    set target [expr {[dict get $means $port] - $lead}]
    lassign [pin_center $iterm] x y
    set source [pick_source [dict get $sources $port] $target $x $y 0.0]
    set_pad $index $iterm 0.0 $source
    dict set state $pin [list $index $iterm $port $source 0.0 0.0]
    incr index
  }

  # Sources again, now that every gate has its subtree delay
  detailed_placement
  estimate_parasitics -placement
  set targets [clock_targets $pins]
  set order [lsort -real -index 1 [lmap {pin entry} $targets {list $pin [lindex $entry 2]}]]
  foreach item $order {
    set pin [lindex $item 0]
    lassign [dict get $state $pin] index iterm port source
    lassign [dict get $targets $pin] kind value target
    lassign [pin_center $iterm] x y
    set correction [expr {min(60.0, max(-30.0, $value - [feed_estimate $source $x $y]))}]
    set source [pick_source [dict get $sources $port] $target $x $y $correction]
    set_pad $index $iterm 0.0 $source
    dict set state $pin [list $index $iterm $port $source 0.0 $correction]
  }

  foreach round {1 2 3 4 5 6 7 8} {
    detailed_placement
    estimate_parasitics -placement
    measure_unit_delays
    set targets [clock_targets $pins]
    set changed 0
    set late 0
    dict for {pin entry} [dict get $state] {
      lassign $entry index iterm port source pad correction
      lassign [dict get $targets $pin] kind value target
      set error [expr {$value - $target}]
      if {abs($error) <= $::clock_balance_tolerance} {
        continue
      }
      lassign [pin_center $iterm] x y
      set pad 0.0
      if {[$block findInst clkpad_early_${index}_0] ne "NULL"} {
        set pad [expr {[arrival clkfeed_early_$index/A] - [arrival clkpad_early_${index}_0/A]}]
      }
      set wanted [expr {$pad - $error}]

      # A chain's delay is asked for in the units of the cell table, scaled by
      # what this chain gave against the table.
      set predicted [chain_delay $index]
      if {$pad > 0.0 && $predicted > 0.0 && $wanted > 0.0} {
        set wanted [expr {$wanted * $predicted / $pad}]
      }
      if {$wanted < 0.0 && $pad > 0.0} {
        set wanted 0.0
      } elseif {$wanted < 0.0 && [incr picks($pin)] <= 3} {
        # Too late even without delay cells: an earlier source is picked.
        set correction [expr {min(60.0, max(0.0, $value - [feed_estimate $source $x $y]))}]
        set source [pick_source [dict get $sources $port] $target $x $y $correction]
        set wanted 0.0
        incr late
      } elseif {$wanted < 0.0} {
        continue
      }
      set_pad $index $iterm $wanted $source
      dict set state $pin [list $index $iterm $port $source $wanted $correction]
      incr changed
    }
    puts "tree: round $round changed $changed pins, $late of them to an earlier source"
    if {$changed == 0} {
      break
    }
  }

  # Taps left without feeds, with their relays
  foreach inst [$block getInsts] {
    if {[string match clktap_early_* [$inst getName]] && [llength [[tap_end $inst] getITerms]] == 1} {
      set net [[$inst findITerm Y] getNet]
      while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        set driver [[$net getFirstOutput] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {[llength $loads] != 1} {
          break
        }
        set net [[[lindex $loads 0] findITerm Y] getNet]
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# REPORT
proc report_clock_balance {handle} {
  set block [ord::get_db_block]
  set all_flops {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      lappend all_flops [$inst getName]/CLK
    }
  }
  lassign [arrival_range $all_flops] low mean high
  puts $handle [format "flops: %d pins, arrival %.1f to %.1f, mean %.1f, spread %.1f ps" \
    [llength $all_flops] $low $high $mean [expr {$high - $low}]]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set port_name [get_full_name $port]
      lassign [clock_sinks [[$block findBTerm $port_name] getNet] 0] free_flops
      lassign [arrival_range $free_flops] low mean high
      puts $handle [format "free flops of %s: %d pins, arrival %.1f to %.1f, mean %.1f" \
        $port_name [llength $free_flops] $low $high $mean]
    }
  }
  puts $handle [format "%-52s %5s %8s %8s %8s" pin kind arrival target error]
  dict for {pin entry} [clock_targets [early_pins]] {
    lassign $entry kind value target
    puts $handle [format "%-52s %5s %8.1f %8.1f %8.1f" $pin $kind $value $target [expr {$value - $target}]]
  }
}

# GATE CLONES
# The tree builder may clone a gate with many sinks while it builds, and the
# clone's net then gets no tree. Such a net gets a small one here: its sinks
# are split in halves by place until each part fits one leaf buffer and spans
# at most span um (half perimeter).
proc split_sinks {iterms size {span 1e9}} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [pin_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_center $iterm] 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && $dx + $dy <= [ord::microns_to_dbu $span]} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_axis $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $sorted $half end] $size $span]]
}

proc compare_axis {axis first second} {
  return [expr {[lindex [pin_center $first] $axis] - [lindex [pin_center $second] $axis]}]
}

proc buffer_group {net iterms master name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set group_net [odb::dbNet_create $block ${name}_net]
  $group_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $group_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $group_net
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Leaf buffers at the sinks' places and, with more leaves than half a
# cluster, a middle level of root buffers at the leaves' places.
proc small_tree {net sinks size span prefix} {
  set leaves {}
  set index 0
  foreach group [split_sinks $sinks $size $span] {
    lappend leaves [buffer_group $net $group $::clock_leaf_buffer ${prefix}_$index]
    incr index
  }
  if {[llength $leaves] > $size / 2} {
    set index 0
    foreach group [split_sinks $leaves [expr {$size / 2}] [expr {2 * $span}]] {
      buffer_group $net $group $::clock_root_buffer ${prefix}_mid_$index
      incr index
    }
  }
}

proc tree_for_clones {size} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![is_gate $inst] || ![string match clone_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $size} {
      continue
    }
    small_tree $net $sinks $size 1e9 clkbuf_clone_[$net getId]
    incr count
  }
  puts "tree: $count clone nets given a tree of their own"
}

# POOR LEAVES
# The builder's H-tree can hang a gated net's sinks on leaf buffers far from
# them: on the last layout one leaf buffer of the scheduler's pending_clk sat
# 100 um from its 22 flops, and others spread 11 to 16 flops over up to
# 60 x 57 um, which read 129 ps of clock slew at TT. A leaf buffer more than
# clock_leaf_reach um from its flops' centre, or whose flops span more than
# clock_leaf_span um (half perimeter), is replaced by buffers of its own size on
# the same parent net, one at the centre of each part of its flops split by
# place; the builder's dummy loads on it are removed. Levels stay as they were.
proc leaf_is_poor {buffer} {
  set reach [ord::microns_to_dbu $::clock_leaf_reach]
  set span [ord::microns_to_dbu $::clock_leaf_span]
  set xs {}
  set ys {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
      lassign [pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [pin_center $buffer] x y
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {abs($x - $centre_x) + abs($y - $centre_y) > $reach || $spread > $span}]
}

proc mend_leaves {size} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    set flops {}
    set dummies {}
    set other 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_output [$load findITerm Y]
      if {[is_flop $load] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      } elseif {[string match clkload* [$load getName]] && $load_output ne "NULL" && [$load_output getNet] eq "NULL"} {
        lappend dummies $load
      } else {
        set other 1
      }
    }
    if {!$other && [llength $flops] > 0 && [leaf_is_poor $inst]} {
      lappend leaves [list $inst $input $output $flops $dummies]
    }
  }
  set added 0
  foreach leaf $leaves {
    lassign $leaf inst input output flops dummies
    set master [[$inst getMaster] getName]
    set name clkbuf_mend_[$output getId]
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set index 0
    foreach group [split_sinks $flops $size $::clock_leaf_span] {
      buffer_group $input $group $master ${name}_$index
      incr index
    }
    incr added $index
  }
  puts "tree: [llength $leaves] leaf buffers far from or spread over their flops replaced by $added"
}
