source flow/open.tcl
source flow/route_grid.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS
# The routed layout is extracted in a session of its own (flow/top_extract.tcl)
# and read here as SPEF, so that the last misses are judged on real wires.
# Extraction in this session changes the database's wires in a way that the
# incremental detailed route does not take: after it, a route of the
# violations' 21 nets counted about 1.5 million violations in its first pass
# on the top, and 516 without it.
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_1_eco.before.spef
}
set report_stage 5_1_eco.before
source flow/report.tcl

# Nets whose wires are taken up are routed again by the detailed router along
# the guides that the global route left in the database.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc signal_nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# TIMING AND SLEW REPAIR
# Each cell's master and place are kept, so that only new and changed cells
# move when the rows are legalized, and the stage can count what it changed.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

if {$eco_repair} {
  set before [cell_state]
  set wired_before [wired_nets]
  remove_fillers
  set_global_routing_layer_adjustment $signal_layers $top_route_adjustment
  # Without the layers' resistance weighed, the clock trunk and root nets of a
  # resized root came back on M4 and M5 instead of M6 and M7, and the latest
  # core flops 1.2 ps later than before the resize.
  global_route -start_incremental -resistance_aware

  # CLOCK ROOT
  # The register tree's root takes the trunk at 70 ps of slew at SS, 190 um of
  # wire from the port, and on the twelfth routing run the latest core flops
  # came 2.3 ps over the 350 ps insertion limit. Each cell in eco_clock_resize
  # gets the master named beside it.
  foreach {name master} $eco_clock_resize {
    if {[$block findInst $name] eq "NULL"} {
      error "eco: clock cell $name is not in the design"
    }
    replace_cell [get_cells $name] $master
    puts "eco: $name is now $master"
  }

  # Slew and load: the placement's repair judged estimated wires, and the
  # routed layout had 559 pins over the kit's 320 ps at SS in sign-off. The
  # functional constraints hold test_mode at 0, which hides its net (one port
  # to 109 clock-gate test enables and the lanes) from the repair; it is freed
  # for this step alone.
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set_case_analysis 0 [get_ports test_mode]

  # Setup by threshold-voltage swaps and upsizing; hold by delay cells.
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
  repair_timing -hold -hold_margin $eco_hold_margin

  # SPREAD
  # Cells whose centre lies in eco_spread_window (x0 y0 x1 y1, um) get
  # eco_spread_padding sites of padding on each side and are placed again with
  # the new and changed cells, so that their pins lie further apart. Detailed
  # routing left its last violations where the read multiplexers of the channel
  # SRAMs crowd at the north-west corner of u_chan[5]: there the cells fill only
  # about a third of the area, but about 140 AO22, AO32 and AO221 cells with
  # five or six pins each, and select nets of up to 83 pins, meet.
  set block [ord::get_db_block]
  set spread [dict create]
  if {[llength $eco_spread_window] == 4} {
    lassign [lmap v $eco_spread_window {ord::microns_to_dbu $v}] wx0 wy0 wx1 wy1
    set names {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$cx >= $wx0 && $cx <= $wx1 && $cy >= $wy0 && $cy <= $wy1} {
        dict set spread [$inst getName] 1
        lappend names [$inst getName]
      }
    }
    set cells {}
    foreach name $names {
      set cells [concat $cells [get_cells -quiet $name]]
    }
    if {[llength $cells] != [llength $names]} {
      error "eco: [llength $names] cells in the spread window, but [llength $cells] found by name"
    }
    set_placement_padding -instances $cells -left $eco_spread_padding -right $eco_spread_padding
    puts "eco: [llength $names] cells in the spread window get $eco_spread_padding sites of padding on each side"
  }

  # New, changed and spread cells are legalized; every other cell is locked.
  set changed 0
  set added 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spread $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: $added cells added and $changed changed by repair"
  global_route -end_incremental -resistance_aware -allow_congestion
  filler_placement $fill_cells
  global_connect
  set lost [expr {$wired_before - [wired_nets]}]
  puts "eco: the global router took up the wires of $lost nets"
  if {$lost > $eco_max_rerouted} {
    error "eco: $lost nets lost their wires in the repair, more than $eco_max_rerouted"
  }
} else {
  puts "eco: no timing or slew repair (eco_repair $eco_repair)"
}
# DESIGN-RULE REPAIR
# The detailed router's last violations are routed again: the nets that each
# violation names, and in later rounds the small nets of the cells around it,
# so that the router has room to move the neighbours too. A violation that
# names no signal net, or a report line that is not understood, stops the
# stage.
proc read_violations {rpt} {
  set violations {}
  set f [open $rpt]
  set current {}
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      set current [dict create type $type nets {} insts {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      foreach src [split [string trim $srcs] " "] {
        if {$src eq ""} {
          continue
        } elseif {[regexp {^net:(.+)$} $src -> name]} {
          dict lappend current nets $name
        } elseif {[regexp {^iterm:(.+)/[^/]+$} $src -> name] || [regexp {^inst:(.+)$} $src -> name]} {
          dict lappend current insts $name
        }
      }
    } elseif {[regexp {^\s*bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      dict set current box [list $x0 $y0 $x1 $y1]
      dict set current layer $layer
      lappend violations $current
    } elseif {[regexp {^\s*(congestion information|comment|$)} $line]} {
      continue
    } else {
      close $f
      error "eco: line not understood in $rpt: $line"
    }
  }
  close $f
  return $violations
}

proc mend_violations {rpt window_um} {
  set block [ord::get_db_block]
  if {![file exists $rpt]} {
    error "eco: $rpt is missing"
  }
  set violations [read_violations $rpt]
  set windows {}
  set nets {}
  set window [ord::microns_to_dbu $window_um]
  foreach v $violations {
    lassign [dict get $v box] x0 y0 x1 y1
    set named 0
    foreach name [dict get $v nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: net $name of a violation at [dict get $v box] is not in the design"
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
        incr named
      }
    }
    foreach name [dict get $v insts] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: cell $name of a violation at [dict get $v box] is not in the design"
      }
      if {![[$inst getMaster] isBlock]} {
        set nets [concat $nets [signal_nets_of $inst]]
        incr named
      }
    }
    if {$named == 0} {
      error "eco: a [dict get $v type] violation at [dict get $v box] on [dict get $v layer] names no signal net or cell"
    }
    lappend windows [list [expr {[ord::microns_to_dbu $x0] - $window}] [expr {[ord::microns_to_dbu $y0] - $window}] \
                       [expr {[ord::microns_to_dbu $x1] + $window}] [expr {[ord::microns_to_dbu $y1] + $window}]]
  }
  if {[llength $windows] > 0 && $window > 0} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach w $windows {
        lassign $w x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          foreach net [signal_nets_of $inst] {
            if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= $::eco_window_max_pins} {
              lappend nets $net
            }
          }
          break
        }
      }
    }
  }
  set nets [lsort -unique $nets]
  puts "eco: [llength $violations] violations in $rpt, [llength $nets] nets within $window_um um,\
    [destroy_wires $nets] wires taken up"
  return [llength $nets]
}

# The first round takes up only the nets that the violations name; each
# further round widens the window by eco_drc_window, up to eco_drc_rounds
# rounds. Taking up every net within 1 um of the first report's violations,
# clock nets and nets of up to 114 pins among them, left the next detailed
# route with about 1.47 million violations in its first pass, where the named
# nets alone left 516; so the window takes only signal nets of at most
# eco_window_max_pins pins.
# An incremental detailed route can stop in its first pass with DRT-1231, a
# pin without access point, on a net whose wires were not taken up (on the top,
# the D pin of a result register 130 um away from every violation). A second
# route in the same session counted about twice the first's violations, so the
# stage instead adds the nets of the pins so named to 5_1_eco.access_nets and
# stops; make runs it again, and each run takes up those nets' wires too before
# its first route. Any other error stops the stage.
set access_file $level_dir/5_1_eco.access_nets
proc route_once {rpt} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route_wide_gcells $::droute_gcell_factor -output_drc $rpt -droute_end_iter $::droute_end_iter -verbose 1} msg]
  set out [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {$msg ne "DRT-1231"} {
    error "eco: detailed route stopped: $msg"
  }
  set names {}
  foreach {- pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $out] {
    if {[regexp {^(.+)/([^/]+)$} $pin -> inst_name term]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: cell $inst_name of pin $pin (DRT-1231) is not in the design"
      }
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: pin $pin (DRT-1231) has no net"
      }
      lappend names [[$iterm getNet] getName]
    } else {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "eco: pin $pin (DRT-1231) is not in the design"
      }
      lappend names [[$bterm getNet] getName]
    }
  }
  if {[llength $names] == 0} {
    error "eco: detailed route stopped with DRT-1231 but no pin was read from its output"
  }
  set f [open $::access_file a]
  foreach name $names {
    puts $f $name
  }
  close $f
  error "eco: DRT-1231 on [join $names {, }], listed in $::access_file for the next run"
}

# Nets named by an earlier run's DRT-1231.
set access_nets {}
if {[file exists $access_file]} {
  set f [open $access_file]
  foreach name [split [string trim [read $f]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $f
      error "eco: net $name of $access_file is not in the design"
    }
    lappend access_nets $net
  }
  close $f
}
if {[llength $access_nets] > 0} {
  puts "eco: [llength $access_nets] nets named by DRT-1231 in earlier runs, [destroy_wires $access_nets] wires taken up"
}

set rpt $level_dir/reports/5_route.drc.rpt
set routed [expr {$eco_repair || [llength $access_nets] > 0}]
for {set round 1} {$round <= $eco_drc_rounds} {incr round} {
  set count [mend_violations $rpt [expr {$eco_drc_window * ($round - 1)}]]
  if {$count == 0 && !$routed} {
    break
  }
  set rpt $level_dir/reports/5_1_eco.round$round.drc.rpt
  route_once $rpt
  set routed 0
}
file copy -force $rpt $level_dir/reports/5_1_eco.drc.rpt
set left [llength [read_violations $rpt]]
puts "eco: $left violations left after [expr {$round - 1}] rounds of routing"
global_connect
check_antennas -report_file $level_dir/reports/5_1_eco.antenna.rpt

write_db $level_dir/5_1_eco.odb

# The stage's own report reads the routed result extracted in this session,
# after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/5_1_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_1_eco.spef
}
set report_stage 5_1_eco
source flow/report.tcl
