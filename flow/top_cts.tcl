source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_report [open $level_dir/reports/4_cts.clock.rpt w]

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance the tree will see, rather
# than with the kit's average clock wire.
set_wire_rc -clock -layer M5

# The tree builder puts SRAM and lane clock pins on a macro tree of their own,
# together with every clock gate, far ahead of the flops. They are taken off
# the clock nets here and hung on the finished tree below.
set block_clock_pins {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend block_clock_pins [list $iterm [get_full_name $port]]
      }
    }
  }
}
foreach entry $block_clock_pins {
  [lindex $entry 0] disconnect
}
puts "cts: [llength $block_clock_pins] macro and lane clock pins taken off the clock nets"

# Without insertion delays the clock gates are sinks of the register tree.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE NETS
# A net is free when its drivers lead back through buffers only to a clock
# port, with no clock gate on the way.
proc free_tree_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDF* $name] || [string match DFF* $name]}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

set tree_nets {}
set free_flops [dict create]
set gates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set port [free_tree_port $net]
  if {$port eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[is_flop $inst]} {
      dict lappend free_flops $port [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[is_gate $inst]} {
      lappend gates [list $iterm $port]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend tree_nets [list $net $port $arrival {*}[inst_center $inst]]
  }
}
puts "cts: [llength $tree_nets] free tree nets, [llength $gates] clock gates on them"

# Flops behind a gate, through buffers only
proc gated_flops {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ni {A CLK}} {
      continue
    }
    if {[is_flop $inst]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set pins [concat $pins [gated_flops [[$inst findITerm Y] getNet]]]
    }
  }
  return $pins
}

proc mean_arrival {pins property} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property [get_pins $pin] $property]
    if {[string is double -strict $value]} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}

proc arrival_spread {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property [get_pins $pin] $property]
    if {[string is double -strict $value]} {
      lappend values $value
    }
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / max(1, [llength $values])}] [lindex $values end] [llength $values]]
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
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# FEEDS
# Each hung pin gets a buffer of its own, fed from the free net whose arrival
# fits the pin's target best. The estimate is the feed's arrival, an offset for
# the buffer, and the Elmore delay of M5 wire, which grows with the square of
# the length. Each round measures the offset of every pin and picks again.
proc pick_feed {port target x y offset} {
  set best ""
  set best_cost 1e9
  foreach candidate $::tree_nets {
    lassign $candidate net candidate_port arrival feed_x feed_y
    if {$candidate_port ne $port} {
      continue
    }
    set length [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($::dbu)}]
    set estimate [expr {$arrival + $offset + $::clock_wire_delay * $length * $length}]
    set cost [expr {abs($estimate - $target) + $::clock_wire_penalty * $length}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# The buffer stands a fifth of the way from its feed to the pin, so that most
# of the wire hangs on its own net rather than on the tree.
proc place_feed {buffer feed x y} {
  set feed_x [lindex $feed 3]
  set feed_y [lindex $feed 4]
  $buffer setLocation [expr {int($feed_x + 0.2 * ($x - $feed_x))}] [expr {int($feed_y + 0.2 * ($y - $feed_y))}]
  $buffer setPlacementStatus PLACED
}

set feed_master [[ord::get_db] findMaster $clock_feed_buffer]
set feed_index 0
proc hang {iterm port target} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set feed [pick_feed $port $target $x $y $::clock_feed_offset]
  if {$feed eq ""} {
    error "no free tree net of $port for [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $::block $::feed_master clkbuf_feed_$::feed_index]
  set net [odb::dbNet_create $::block clknet_feed_$::feed_index]
  incr ::feed_index
  $net setSigType CLOCK
  place_feed $buffer $feed $x $y
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  [$buffer findITerm A] connect [lindex $feed 0]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return [list $buffer $feed $x $y]
}

# GATED BRANCHES
# A clock gate is a leaf of the tree, so its flops come one gate and a subtree
# later than the free flops. Each gate is moved up the tree by that much.
set free_mean [dict create]
foreach port [dict keys $free_flops] {
  dict set free_mean $port [mean_arrival [dict get $free_flops $port] arrival_max_rise]
}
set targets {}
foreach entry $gates {
  lassign $entry iterm port
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  set flops [gated_flops [[$inst findITerm GCLK] getNet]]
  if {[llength $flops] == 0} {
    continue
  }
  set late [expr {[mean_arrival $flops arrival_max_rise] - [dict get $free_mean $port]}]
  set target [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $late}]
  lappend targets [list gate $pin_name $iterm $port $flops $target]
}

# SRAM AND LANE CLOCK PINS
# SRAMs aim a fixed lead ahead of the free flops' mean at SS. A lane aims its
# own insertion delay ahead, from its Liberty view, so that its flops land with
# the top's.
set lane_insertion [lib_insertion [lindex $::env(BLOCK_SS_LIBS) 0]]
set lane_master [file rootname [file tail [lindex $::env(BLOCK_LEFS) 0]]]
puts [format "cts: %s insertion %.1f ps at SS" $lane_master $lane_insertion]
foreach entry $block_clock_pins {
  lassign $entry iterm port
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  if {[[$inst getMaster] getName] eq $lane_master} {
    set lead $lane_insertion
  } else {
    set lead $sram_clock_lead
  }
  set target [expr {[dict get $free_mean $port] - $lead}]
  lappend targets [list block $pin_name $iterm $port $lead $target]
}
set hung {}
foreach entry $targets {
  lassign $entry kind pin_name iterm port detail target
  lappend hung [list $kind $pin_name $iterm $port $detail {*}[hang $iterm $port $target]]
}
puts "cts: [llength $hung] clock gates and block clock pins hung on their own feeds"
detailed_placement
estimate_parasitics -placement

# A gate's error is its flops' mean against the free flops' mean, and a block
# pin's is its arrival against its lead.
proc hung_error {entry} {
  lassign $entry kind pin_name iterm port detail
  set mean [dict get $::free_mean $port]
  if {$kind eq "gate"} {
    return [expr {[mean_arrival $detail arrival_max_rise] - $mean}]
  }
  return [expr {[get_property [get_pins $pin_name] arrival_max_rise] - ($mean - $detail)}]
}

foreach round {1 2 3} {
  foreach port [dict keys $free_flops] {
    dict set free_mean $port [mean_arrival [dict get $free_flops $port] arrival_max_rise]
  }
  set moved 0
  set next {}
  foreach entry $hung {
    lassign $entry kind pin_name iterm port detail buffer feed x y
    set error [hung_error $entry]
    if {abs($error) > $clock_feed_tolerance} {
      set arrival [get_property [get_pins $pin_name] arrival_max_rise]
      set length [expr {(abs([lindex $feed 3] - $x) + abs([lindex $feed 4] - $y)) / double($dbu)}]
      set offset [expr {$arrival - [lindex $feed 2] - $clock_wire_delay * $length * $length}]
      set better [pick_feed $port [expr {$arrival - $error}] $x $y $offset]
      if {$better ne "" && [lindex $better 0] ne [lindex $feed 0]} {
        set feed $better
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $feed 0]
        place_feed $buffer $feed $x $y
        incr moved
      }
    }
    lappend next [list $kind $pin_name $iterm $port $detail $buffer $feed $x $y]
  }
  set hung $next
  puts "cts: round $round moved $moved feeds"
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# The constraints are read again once the tree stands, so that port budgets
# follow the mean clock arrival.
repair_clock_nets
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement

# CLOCK REPORT
proc write_clock_figures {handle} {
  foreach port [dict keys $::free_flops] {
    dict set ::free_mean $port [mean_arrival [dict get $::free_flops $port] arrival_max_rise]
  }
  set all_flops {}
  foreach inst [$::block getInsts] {
    if {[is_flop $inst]} {
      lappend all_flops [$inst getName]/CLK
    }
  }
  foreach property {arrival_max_rise arrival_min_rise} corner {SS FF} {
    lassign [arrival_spread $all_flops $property] low mean high count
    puts $handle [format "flops %s: %d pins, arrival %.1f to %.1f, mean %.1f, skew %.1f ps" \
      $corner $count $low $high $mean [expr {$high - $low}]]
    foreach port [dict keys $::free_flops] {
      lassign [arrival_spread [dict get $::free_flops $port] $property] low mean high count
      puts $handle [format "  free flops of %s %s: %d pins, arrival %.1f to %.1f, mean %.1f" \
        $port $corner $count $low $high $mean]
    }
  }
  puts $handle [format "%-48s %6s %8s %8s %8s" pin kind "error SS" "pin SS" "pin FF"]
  foreach entry $::hung {
    lassign $entry kind pin_name
    puts $handle [format "%-48s %6s %8.1f %8.1f %8.1f" $pin_name $kind [hung_error $entry] \
      [get_property [get_pins $pin_name] arrival_max_rise] [get_property [get_pins $pin_name] arrival_min_rise]]
  }
}
puts $clock_report "after the tree"
write_clock_figures $clock_report
flush $clock_report

# REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The kit's delay cells are barred by the platform's pattern for weak cells.
# They are freed for hold repair alone, where one of them replaces several
# buffers.
unset_dont_use [get_lib_cells $hold_delay_cells]
set hold_failed [catch {repair_timing -hold -hold_margin $clock_hold_margin} hold_error]
set_dont_use $::env(DONT_USE)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $clock_report "\nafter repair"
write_clock_figures $clock_report
close $clock_report
puts [exec cat $level_dir/reports/4_cts.clock.rpt]
report_clock_skew
report_clock_latency
set report_stage 4_cts
source flow/report.tcl

# A failed hold repair keeps its database apart, so that routing never starts
# from it.
if {$hold_failed} {
  write_db $level_dir/4_cts.failed.odb
  error $hold_error
}
write_db $level_dir/4_cts.odb
