# Detailed routing on a wider gcell grid.
#
# The detailed router cuts the die into workers of a few gcells a side and runs
# them in four checkerboard colours. Every worker of a colour keeps its data
# until the whole colour is done, so the stage's memory follows the number of
# workers in a colour, not the thread count. On the top's global-route grid
# (gcells of 0.57 um) a colour holds about a thousand workers. The grid is made
# droute_gcell_factor times as wide for the detailed router alone and set back
# before the database is written, so that the global route keeps its grid and
# a later incremental global route (the ECO stage's) reads the same one.

proc gcell_lines_uniform {lines} {
  if {[llength $lines] < 2 || [lindex $lines 0] != 0} {
    return 0
  }
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  for {set i 1} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] - [lindex $lines [expr {$i - 1}]] != $step} {
      return 0
    }
  }
  return $step
}

proc set_gcell_grid {grid x_count x_step y_count y_step} {
  $grid resetGrid
  $grid addGridPatternX 0 $x_count $x_step
  $grid addGridPatternY 0 $y_count $y_step
}

# Runs detailed_route with the given arguments on gcells factor times as wide
# and tall, and returns or raises what it did.
proc detailed_route_wide_gcells {factor args} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "route_grid: the database has no gcell grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set x_step [gcell_lines_uniform $xs]
  set y_step [gcell_lines_uniform $ys]
  if {$x_step == 0 || $y_step == 0} {
    error "route_grid: the gcell grid is not one pattern from the origin"
  }
  set x_count [expr {[llength $xs] / $factor}]
  set y_count [expr {[llength $ys] / $factor}]
  set_gcell_grid $grid $x_count [expr {$x_step * $factor}] $y_count [expr {$y_step * $factor}]
  puts "route_grid: gcells [llength $xs] x [llength $ys] of $x_step x $y_step, detailed route on\
    $x_count x $y_count of [expr {$x_step * $factor}] x [expr {$y_step * $factor}]"
  set failed [catch {uplevel 1 [list detailed_route {*}$args]} message options]
  set_gcell_grid $grid [llength $xs] $x_step [llength $ys] $y_step
  if {[$grid getGridX] ne $xs || [$grid getGridY] ne $ys} {
    error "route_grid: the gcell grid was not set back"
  }
  return -options $options $message
}
