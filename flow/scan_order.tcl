# CHAIN WALK
# A chain's elements in order from its scan input, each as {instance pin},
# where pin is the element's scan input. Buffers that the placement's repair
# put on a hop are walked through.
proc scan_sink {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]) || \
          ([[$inst getMaster] isBlock] && $pin eq "scan_in")} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc scan_output {iterm} {
  set inst [$iterm getInst]
  return [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "scan_out" : "QN"}]]
}

proc chain_elements {scan_in} {
  set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
  set elements {}
  while {1} {
    set sinks [scan_sink $net]
    if {[llength $sinks] == 0} {
      return $elements
    }
    if {[llength $sinks] > 1} {
      error "scan_order: [llength $sinks] scan inputs on one hop of $scan_in"
    }
    lappend elements [lindex $sinks 0]
    set net [[scan_output [lindex $sinks 0]] getNet]
  }
}

# ORDER
# Each window of consecutive elements of a chain is sorted by clock arrival,
# latest first, so that inside a window every hop goes from a later to an
# earlier clock. The chain keeps its members, its ends and, window by window,
# its path over the die. A lane counts with its own insertion.
proc element_arrival {iterm lane_insertion} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[arrival [$inst getName]/clk] + $lane_insertion}]
  }
  return [arrival [$inst getName]/CLK]
}

proc order_window {elements lane_insertion} {
  set keyed [lmap iterm $elements {list $iterm [element_arrival $iterm $lane_insertion]}]
  return [lmap item [lsort -real -decreasing -index 1 $keyed] {lindex $item 0}]
}

# A chain must not end on a synchronizer's first stage.
proc keep_last_stage {elements patterns} {
  set last [expr {[llength $elements] - 1}]
  for {set position $last} {$position > 0} {incr position -1} {
    set name [[[lindex $elements $position] getInst] getName]
    if {![string match [lindex $patterns 0] $name]} {
      break
    }
    set elements [lreplace $elements $position-1 $position [lindex $elements $position] [lindex $elements $position-1]]
  }
  if {[string match [lindex $patterns 0] [[[lindex $elements end] getInst] getName]]} {
    error "scan_order: a chain ends on a synchronizer's first stage"
  }
  return $elements
}

# RESTITCH
# Each element's scan input takes the output of the element before it, the
# first keeps the net that fed the chain, and whatever the old last element
# drove toward the scan output now hangs on the new last one. A hop buffer
# left without loads is removed.
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc tail_sink {net scan_out} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $scan_out] >= 0} {
    return [[ord::get_db_block] findBTerm $scan_out]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && \
        [tail_sink [[$inst findITerm Y] getNet] $scan_out] ne ""} {
      return $iterm
    }
  }
  return ""
}

proc restitch {elements order scan_out} {
  set block [ord::get_db_block]
  set source [[lindex $elements 0] getNet]
  set tail [tail_sink [[scan_output [lindex $elements end]] getNet] $scan_out]
  if {$tail eq ""} {
    error "scan_order: the last element of the chain does not reach $scan_out"
  }
  set old_nets {}
  foreach iterm $order {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  set net $source
  foreach iterm $order {
    $iterm connect $net
    set output [scan_output $iterm]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[[$iterm getInst] getName]_out]
      $output connect $net
    }
  }
  $tail disconnect
  $tail connect $net
  foreach old $old_nets {
    remove_dead_buffers $old
  }
}

proc order_scan_chains {chains window patterns lane_flops} {
  set lane_insertion [lib_insertion [lindex $::env(BLOCK_SS_LIBS) 0]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [chain_elements scan_in\[$chain\]]
    if {[llength $elements] == 0} {
      error "scan_order: chain $chain has no element"
    }
    set order {}
    for {set start 0} {$start < [llength $elements]} {incr start $window} {
      set order [concat $order [order_window [lrange $elements $start [expr {$start + $window - 1}]] $lane_insertion]]
    }
    set order [keep_last_stage $order $patterns]
    restitch $elements $order scan_out\[$chain\]
    set check [chain_elements scan_in\[$chain\]]
    if {[lsort [lmap iterm $check {[$iterm getInst] getName}]] ne [lsort [lmap iterm $elements {[$iterm getInst] getName}]]} {
      error "scan_order: chain $chain lost or gained elements"
    }
    set flops 0
    foreach iterm $check {
      incr flops [expr {[[[$iterm getInst] getMaster] isBlock] ? $lane_flops : 1}]
    }
    puts "scan: scan_in\[$chain\] -> scan_out\[$chain\]: [llength $check] elements, $flops flops,\
      last [[[lindex $check end] getInst] getName]"
  }
}
