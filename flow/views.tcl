set_thread_count $::env(THREADS)
suppress_message STA 1111
suppress_message STA 1212
set level_dir $::env(LEVEL_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)

# One corner alone is loaded, since with several the fast view would get the
# slow clock-to-output. The constraints leave the clock without a driver here.
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $level_dir/6_final.odb
set ::lane_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $level_dir/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $level_dir/${design}_$corner.lib
# The abstract's obstructions end at the core's east edge, so the top routed
# wires in the lane's 0.54 um margin there and shorted a lane strap on M6.
# Each obstruction therefore covers the whole outline.
if {$corner eq "SS"} {
  set lef $level_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "views: no SIZE in $lef"
  }
  set lines {}
  set in_obstruction 0
  set widened 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)RECT } $line -> indent]} {
      set line "${indent}RECT  0 0 $width $height ;"
      incr widened
    }
    lappend lines $line
  }
  if {$widened == 0} {
    error "views: no obstruction in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  puts "views: $widened obstructions widened to the outline, $width x $height um"
}
