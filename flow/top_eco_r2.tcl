# LOCAL FILL
# The released stage lifts every fill cell and fills the whole die again
# after the repair, and its incremental routes stopped on DRT-1231 at pins far
# from every change. Here the fill cells' places are kept when they are lifted,
# each one goes back unless a new or changed cell now covers it, and only the
# sites that the change has freed take new fill: the rest of a covered fill
# cell's span and the old place of a moved or resized cell, each in that cell's
# threshold-voltage flavour, widest first. The placer's filler command fills
# every free site of its own picture of the rows and overlaps the kept fill,
# so it is not used. The released stage runs unchanged with these two commands
# in place of the placer's.
rename remove_fillers remove_every_filler

proc remove_fillers {} {
  set ::lifted_fill {}
  set ::cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend ::lifted_fill [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    } else {
      set box [$inst getBBox]
      dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  remove_every_filler
}

proc flavour {master_name} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    error "eco: no threshold-voltage flavour in $master_name"
  }
  return $vt
}

proc place_fill {x0 x1 y orient vt} {
  set block [ord::get_db_block]
  set masters [lsort -integer -decreasing -index 0 [lmap name $::fill_cells {
    expr {[flavour $name] eq $vt ? [list [[[ord::get_db] findMaster $name] getWidth] $name] : [continue]}
  }]]
  set placed 0
  set x $x0
  while {$x < $x1} {
    set fitting ""
    foreach item $masters {
      if {$x + [lindex $item 0] <= $x1} {
        set fitting $item
        break
      }
    }
    if {$fitting eq ""} {
      error "eco: a gap of [expr {$x1 - $x}] dbu at ($x, $y) takes no fill cell"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $fitting 1]] fill_eco_[incr ::fill_index]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [lindex $fitting 0]
    incr placed
  }
  return $placed
}

proc filler_placement {masters} {
  set block [ord::get_db_block]
  if {![info exists ::lifted_fill]} {
    error "eco: fill is placed again, but none was lifted"
  }

  # New and changed cells, by row
  set covered [dict create]
  set freed {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set state [list [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] eq $state} {
      continue
    }
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    if {[dict exists $::cells_before $name]} {
      lassign [dict get $::cells_before $name] old_master old_orient x0 y0 x1 y1
      lappend freed [list $x0 $x1 $y0 $old_orient [flavour $old_master]]
    }
    incr count
  }
  foreach name [dict keys $::cells_before] {
    if {[$block findInst $name] eq "NULL"} {
      lassign [dict get $::cells_before $name] old_master old_orient x0 y0 x1 y1
      lappend freed [list $x0 $x1 $y0 $old_orient [flavour $old_master]]
      incr count
    }
  }

  # Kept fill, and the spans of covered fill
  set restored 0
  set ::fill_index 0
  foreach fill $::lifted_fill {
    lassign $fill master_name orient x y
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set hit 0
    if {[dict exists $covered $y]} {
      foreach span [dict get $covered $y] {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend freed [list $x $x1 $y $orient [flavour $master_name]]
      continue
    }
    set inst [odb::dbInst_create $block $master fill_kept_[incr restored]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Freed sites less the new and changed cells on them
  set placed 0
  foreach span $freed {
    lassign $span x0 x1 y orient vt
    set cuts {}
    if {[dict exists $covered $y]} {
      foreach cell [lsort -integer -index 0 [dict get $covered $y]] {
        if {[lindex $cell 1] > $x0 && [lindex $cell 0] < $x1} {
          lappend cuts $cell
        }
      }
    }
    set start $x0
    foreach cell $cuts {
      if {[lindex $cell 0] > $start} {
        incr placed [place_fill $start [lindex $cell 0] $y $orient $vt]
      }
      set start [expr {max($start, [lindex $cell 1])}]
    }
    if {$start < $x1} {
      incr placed [place_fill $start $x1 $y $orient $vt]
    }
  }
  puts "eco: $restored of [llength $::lifted_fill] fill cells kept, $placed placed on the sites of $count new,\
    changed or removed cells"
  unset ::lifted_fill
}

# MENDS BEFORE LEGALIZATION
# Three mends run after the released stage's repair, just before it legalizes
# the new and changed cells, on the routed layout's extraction that the stage
# read at its start. The design repair times the nets that it changes without
# wires (EST-0027), and on release 2.0's first routed layout it left
# _131285_/Y, an OAI21x1 that drives both lanes' in_clear over 150 um of wire,
# at 333.6 ps at SS, which sign-off read as 332.6 ps against 320.
# - Slew: a net whose driver or load pins are over eco_mend_slew ps gets an
#   eco_mend_buffer beside its driver, which then drives all of its loads.
# - Clock slew: the tree builder hung two registers of u_ingest.ing_wdata
#   directly on a level-3 net of 147 um, and sign-off read 73.1 ps at TT
#   against 60 ps (79.2 ps at SS; every other register clock pin is under
#   37 ps at SS). Register clock pins over eco_mend_clock_slew ps get one
#   eco_mend_clock_buffer for each net, at the pins' centre.
# - Rail: the VSS rail of the first row under each lane ends short of the M5
#   straps, which stop 0.42 um below it, so that row is fed along its rail from
#   beyond the lane. Its clock buffers drew 25 uW within 6 um and gave the top
#   its worst drop, 2.52% at the trunk's repair buffer wire14309 against 2.5%;
#   with five of them placed 8 rows lower the drop read 2.06% (release 1.2:
#   2.06%, at a relay in the same row). The cells that drive clock nets in the
#   first row under and over each eco_edge_masters instance are placed again
#   with the new cells, while those rows are blocked.
rename detailed_placement detailed_placement_of_kit

proc detailed_placement {args} {
  eco_mend_slew
  eco_mend_clock_slew
  set blockages [eco_clear_edge_rows]
  set failed [catch {detailed_placement_of_kit {*}$args} message]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {$failed} {
    error $message
  }
}

proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "eco: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] not found by name"
  }
  return $pin
}

proc pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    return 0.0
  }
  return $slew
}

proc eco_mend_slew {} {
  set block [ord::get_db_block]
  set mended 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    # Load pins are read only where the driver is within 100 ps of the bar.
    set driver_pin [sta_pin $driver]
    set worst [pin_slew $driver_pin]
    set worst_pin [get_full_name $driver_pin]
    if {$worst <= $::eco_mend_slew - 100.0} {
      continue
    }
    set pins [lmap iterm $loads {sta_pin $iterm}]
    foreach pin $pins {
      set slew [pin_slew $pin]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst <= $::eco_mend_slew} {
      continue
    }
    set location [[$driver getInst] getLocation]
    set name eco_slew_[incr mended]
    insert_buffer -buffer_cell $::eco_mend_buffer -net [get_nets [$net getName]] -load_pins $pins \
      -location [lmap v $location {ord::dbu_to_microns $v}] -buffer_name $name -net_name ${name}_net
    puts "eco: slew [format %.1f $worst] ps at $worst_pin, $::eco_mend_buffer $name beside [[$driver getInst] getName]"
  }
  puts "eco: $mended nets over $::eco_mend_slew ps of slew mended"
}

proc eco_mend_clock_slew {} {
  set block [ord::get_db_block]
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    if {$slew <= $::eco_mend_clock_slew} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend over [[$iterm getNet] getName] [list $pin $iterm $slew]
  }
  set mended 0
  dict for {net_name items} $over {
    set xs 0
    set ys 0
    foreach item $items {
      lassign [[lindex $item 1] getAvgXY] - x y
      incr xs $x
      incr ys $y
      puts "eco: clock slew [format %.1f [lindex $item 2]] ps at [get_full_name [lindex $item 0]] on $net_name"
    }
    set n [llength $items]
    set location [list [ord::dbu_to_microns [expr {$xs / $n}]] [ord::dbu_to_microns [expr {$ys / $n}]]]
    set name eco_clock_slew_[incr mended]
    insert_buffer -buffer_cell $::eco_mend_clock_buffer -net [get_nets $net_name] \
      -load_pins [lmap item $items {lindex $item 0}] -location $location -buffer_name $name -net_name ${name}_net
    # The buffer and its net take the names given, with a number appended.
    set net [[lindex $items 0 1] getNet]
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [[$inst getMaster] getName] ne $::eco_mend_clock_buffer} {
      error "eco: the clock slew buffer $name does not drive [get_full_name [lindex $items 0 0]]"
    }
    $net setSigType CLOCK
    puts "eco: $::eco_mend_clock_buffer [$inst getName] at $location um drives $n register clock pins of $net_name on [$net getName]"
  }
  puts "eco: $mended clock nets with register clock pins over $::eco_mend_clock_slew ps mended"
}

proc eco_clear_edge_rows {} {
  set block [ord::get_db_block]
  set blockages {}
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::eco_edge_masters} {
      continue
    }
    set box [$inst getBBox]
    set below {}
    set above {}
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMax] <= [$box xMin] || [$r xMin] >= [$box xMax]} {
        continue
      }
      if {[$r yMax] <= [$box yMin] && ($below eq {} || [$r yMax] > [lindex $below 1])} {
        set below [list [$r yMin] [$r yMax]]
      }
      if {[$r yMin] >= [$box yMax] && ($above eq {} || [$r yMin] < [lindex $above 0])} {
        set above [list [$r yMin] [$r yMax]]
      }
    }
    if {$below eq {} || $above eq {}} {
      error "eco: no row under or over [$inst getName]"
    }
    foreach strip [list $below $above] {
      lassign $strip y0 y1
      foreach cell [$block getInsts] {
        set c [$cell getBBox]
        if {[$c yMin] != $y0 || [$c xMax] <= [$box xMin] || [$c xMin] >= [$box xMax]} {
          continue
        }
        if {[[$cell getMaster] getType] ne "CORE"} {
          continue
        }
        set clock 0
        foreach iterm [$cell getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
          }
        }
        if {$clock} {
          $cell setPlacementStatus PLACED
          incr moved
          puts "eco: [$cell getName] ([[$cell getMaster] getName]) leaves the row at [ord::dbu_to_microns $y0] um by [$inst getName]"
        }
      }
      lappend blockages [odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1]
    }
  }
  puts "eco: $moved clock cells placed again out of the rows by [join $::eco_edge_masters {, }]"
  return $blockages
}

source flow/top_eco.tcl
