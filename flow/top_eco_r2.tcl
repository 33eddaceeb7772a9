# LOCAL FILL
# The released stage lifts every fill cell and fills the whole die again
# after the repair, and its incremental routes stopped on DRT-1231 at pins far
# from every change. Here the fill cells' places are kept when they are lifted,
# each one goes back unless a new or changed cell now covers it, and only the
# sites left empty take new fill. The released stage runs unchanged with these
# two commands in place of the placer's.
rename remove_fillers remove_every_filler
rename filler_placement fill_empty_sites

proc remove_fillers {} {
  set ::lifted_fill {}
  set ::cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend ::lifted_fill [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    } else {
      dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  remove_every_filler
}

proc filler_placement {masters} {
  set block [ord::get_db_block]
  if {![info exists ::lifted_fill]} {
    error "eco: fill is placed again, but none was lifted"
  }

  # Boxes of new and changed cells, by row
  set changed [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] && \
        [dict get $::cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
      dict lappend changed $y [list [$box xMin] [$box xMax]]
    }
    incr count
  }

  set restored 0
  set index 0
  foreach fill $::lifted_fill {
    lassign $fill master_name orient x y
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $changed $y]} {
      foreach span [dict get $changed $y] {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x1} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      continue
    }
    set inst [odb::dbInst_create $block $master fill_kept_$index]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    incr index
  }
  puts "eco: $restored of [llength $::lifted_fill] fill cells kept, $count cells new or changed"
  fill_empty_sites $masters
  unset ::lifted_fill
}

source flow/top_eco.tcl
