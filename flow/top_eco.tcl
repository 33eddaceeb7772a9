source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS
# The routed layout is extracted as the sign-off reads it, so that the last
# misses are judged on real wires rather than on estimates.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
# Extraction changes the database's wires in a way that the incremental
# detailed route does not take: after it, a route of the violations' 21 nets
# counted about 1.5 million violations in its first pass on the top, and 516
# without it. So the layout is extracted first only for a setup repair.
if {$eco_setup_repair} {
  extract_routed $level_dir/5_1_eco.before.spef
  set report_stage 5_1_eco.before
  source flow/report.tcl
}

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

# TIMING REPAIR
# Off by eco_setup_repair: each run with it, extraction ahead of it included,
# counted about 1.5 million violations in the next detailed route's first pass.
# Setup is repaired by threshold-voltage swaps alone: the kit draws each cell
# alike in every flavour, so no cell moves. The global router still marks the
# swapped cells' nets and takes up their wires, which detailed routing draws
# again; the stage stops if that reaches more than eco_max_rerouted nets. A repair that
# added 114 hold buffers, placed them and refilled the rows left the next
# detailed route with over a million violations in its first pass, so hold
# misses are left to a later round with cells of their own.
if {$eco_setup_repair && [sta::worst_slack -max -corner slow] < $eco_setup_margin} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # The tool counts a hold delay cell and a buffer of another flavour as one
  # footprint, so the delay cells are held as they are.
  set_dont_touch [get_cells -quiet -filter "ref_name =~ HB*"]
  set wired_before [wired_nets]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -match_cell_footprint -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_size_down -skip_buffer_removal -skip_last_gasp
  global_route -end_incremental -allow_congestion
  set lost [expr {$wired_before - [wired_nets]}]
  puts "eco: the global router took up the wires of $lost nets"
  if {$lost > $eco_max_rerouted} {
    error "eco: $lost nets lost their wires in the setup repair, more than $eco_max_rerouted"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {$before ne $after} {
      if {[regsub {_ASAP7_75t_[A-Z]+$} $before ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $after ""]} {
        error "eco: $name changed from $before to $after, not only its flavour"
      }
      incr swapped
    }
  }
  puts "eco: $swapped cells swapped to another threshold voltage"
} else {
  puts "eco: no setup repair (eco_setup_repair $eco_setup_repair)"
}
set touched {}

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
set rpt $level_dir/reports/5_route.drc.rpt
set routed [expr {[llength $touched] > 0}]
for {set round 1} {$round <= $eco_drc_rounds} {incr round} {
  set count [mend_violations $rpt [expr {$eco_drc_window * ($round - 1)}]]
  if {$count == 0 && !$routed} {
    break
  }
  set rpt $level_dir/reports/5_1_eco.round$round.drc.rpt
  detailed_route -output_drc $rpt -droute_end_iter $droute_end_iter -verbose 1
  set routed 0
}
file copy -force $rpt $level_dir/reports/5_1_eco.drc.rpt
set left [llength [read_violations $rpt]]
puts "eco: $left violations left after [expr {$round - 1}] rounds of routing"
global_connect
check_antennas -report_file $level_dir/reports/5_1_eco.antenna.rpt

extract_routed $level_dir/5_1_eco.spef
set report_stage 5_1_eco
source flow/report.tcl
write_db $level_dir/5_1_eco.odb
