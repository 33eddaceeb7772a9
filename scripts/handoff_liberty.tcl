set_thread_count $::env(THREADS)
suppress_message STA 1111
suppress_message STA 1212
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)

# One corner alone is loaded, since with several the fast view would get the
# slow clock-to-output.
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS) $::env(${corner}_BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/6_final.odb

# CLOCK DRIVERS
# The constraints give every input a driving cell, the clock ports included,
# and write_timing_model would add that cell's delay to every arc. The clock
# ports are taken out of set_driving_cell while the constraints are read.
set clock_ports $::env(CLOCK_PORTS)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] ni $::clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_DIR)/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)
