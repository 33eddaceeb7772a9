# LANE BAND
# The lanes and the gap between them, as one box (dbu), from the hardened
# blocks' places.
proc lane_band {} {
  set lane_master [file rootname [file tail [lindex $::env(BLOCK_LEFS) 0]]]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    error "clock_trunk: no lane in the design"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $x0 $y0 $x1 $y1]
}

# UPPER LEVELS
# Buffers of the register tree's upper levels, by level: the builder names
# them clkbuf_LEVEL_INDEX_STEP_PORT.
proc upper_levels {port_name depth} {
  set levels [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clkbuf_(\[0-9\]+)_\[0-9_\]*${port_name}$" [$inst getName] -> level] && $level <= $depth} {
      dict lappend levels $level $inst
    }
  }
  return $levels
}

proc subtree_sinks {inst} {
  lassign [clock_sinks [[$inst findITerm Y] getNet] 1] flops
  return [llength $flops]
}

# A buffer of the upper levels that stands on the lanes or in the gap between
# them moves north or south of the band, on the side of most of the flops
# below it, at the same x.
proc clear_lane_band {port_name depth} {
  set levels [upper_levels $port_name $depth]
  lassign [lane_band] band_x0 band_y0 band_x1 band_y1
  set margin [ord::microns_to_dbu 2.0]
  set middle [expr {($band_y0 + $band_y1) / 2}]
  set moved 0
  foreach level [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      lassign [pin_center $inst] x y
      if {$x <= $band_x0 || $x >= $band_x1 || $y <= $band_y0 || $y >= $band_y1} {
        continue
      }
      set above 0
      set below 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set count [expr {[is_clock_buffer $load] ? max(1, [subtree_sinks $load]) : 1}]
        if {[lindex [pin_center $iterm] 1] > $middle} {
          incr above $count
        } else {
          incr below $count
        }
      }
      set y [expr {$above >= $below ? $band_y1 + $margin : $band_y0 - $margin}]
      $inst setLocation [lindex [$inst getLocation] 0] $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "tree: $moved buffers of the upper $depth levels of $port_name moved out of the lanes' band"
}

# TAP BRANCH
# The port buffer drives the trunk and one buffer at the head of the feed-tap
# branch, so the trunk carries no tap. The head stands on the line from the
# port buffer to the root, at the given fraction of the way. Halfway, on the
# placement of release 2.0, the head came at 99 ps against 58 ps beside the
# port buffer, and the latest flop at the tree stage 12.6 ps later.
proc tap_head {port_name master fraction} {
  set block [ord::get_db_block]
  set port_buffer [$block findInst clkbuf_port_$port_name]
  set root [$block findInst clkbuf_0_$port_name]
  if {$port_buffer eq "NULL" || $root eq "NULL"} {
    error "clock_trunk: $port_name has no port buffer or root"
  }
  lassign [pin_center $port_buffer] port_x port_y
  lassign [pin_center $root] root_x root_y
  set head [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_taps_$port_name]
  set net [odb::dbNet_create $block clknet_taps_$port_name]
  $net setSigType CLOCK
  [$head findITerm A] connect [[$port_buffer findITerm Y] getNet]
  [$head findITerm Y] connect $net
  $head setLocation [expr {int($port_x + $fraction * ($root_x - $port_x))}] [expr {int($port_y + $fraction * ($root_y - $port_y))}]
  $head setPlacementStatus PLACED
  return $net
}

# FEED SOURCES
# The feeds hang on the tap branch or on the register tree below its root,
# never on the trunk. The released walk is kept under another name, and its
# recursion comes back here for the nets below.
rename tree_sources tree_sources_below
proc tree_sources {net} {
  set block [ord::get_db_block]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    return [tree_sources_below $net]
  }
  set bterms [$net getBTerms]
  set port_name [[lindex $bterms 0] getName]
  set taps [$block findNet clknet_taps_$port_name]
  set root [$block findInst clkbuf_0_$port_name]
  if {$taps eq "NULL" || $root eq "NULL"} {
    error "clock_trunk: $port_name has no tap branch or root"
  }
  return [concat [tree_sources_below $taps] [tree_sources_below [[$root findITerm Y] getNet]]]
}
