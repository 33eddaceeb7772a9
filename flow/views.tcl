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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
}
