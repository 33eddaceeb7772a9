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

source flow/top_eco.tcl

