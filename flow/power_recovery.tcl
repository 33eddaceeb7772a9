# THRESHOLD-VOLTAGE RECOVERY
# Logic cells in LVT whose every output keeps more than slack_min ps of setup
# slack on the extracted layout take their RVT twin, which has the same
# footprint and pins, so no cell moves and no wire changes. Cells on one path
# add up: checked only batch by batch, a trial on release 1.1's layout ended
# at -744 ps. So every cell is swapped first, and then, round by round, every
# swapped cell whose output is under slack_floor ps, or whose output slew is
# over slew_max ps, goes back to LVT. Without the slew test, 93 pins of
# release 2.0's first layout came over the kit's 320 ps at SS.
proc logic_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [regexp {^(SDF|DFF|ICG|TIE|BUF|HB|DECAP|FILL|TAP)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $value] && $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {![string is double -strict $value]} {
        error "eco: no slew at [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

proc recover_threshold_voltage {slack_min slack_floor slew_max rounds} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![logic_cell $inst]} {
      continue
    }
    set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
    if {$twin eq "NULL"} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack > $slack_min && $slack < 1e29} {
      lappend candidates [list $inst $slack]
    }
  }
  foreach item $candidates {
    set inst [lindex $item 0]
    $inst swapMaster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
  }
  set swapped [lmap item $candidates {lindex $item 0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set kept {}
    set restored 0
    foreach inst $swapped {
      if {[output_slack $inst] < $slack_floor || [output_slew $inst] > $slew_max} {
        $inst swapMaster [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
        incr restored
      } else {
        lappend kept $inst
      }
    }
    set swapped $kept
    puts "eco: round $round of the recovery put $restored cells back in LVT, [llength $swapped] stay RVT"
    if {$restored == 0} {
      break
    }
  }
  if {$restored > 0} {
    error "eco: the recovery still put cells back in its last round"
  }
  puts "eco: [llength $candidates] LVT logic cells with more than $slack_min ps, [llength $swapped] now RVT"
  return [llength $swapped]
}
