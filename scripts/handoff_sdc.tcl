set_thread_count $::env(THREADS)
suppress_message STA 1111
suppress_message STA 1212
# The SRAM views are typical only, so every corner reads the same file.
suppress_message STA 1140
set corners $::env(CORNERS)

# CORNERS
# The corners are loaded together, so that each port budget takes as its
# reference the register nearest the mean clock arrival at all of them.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS) $::env(${corner}_BLOCK_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LEVEL_DIR)/6_final.odb

# PARASITICS AND CONSTRAINTS
# The parasitics come first, so that the reference register is chosen on the
# routed clock tree.
foreach corner $corners {
  read_spef -corner $corner $::env(LEVEL_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
# The worst slack of every endpoint is reported, so that the written
# constraints can be held to the project's.
report_checks -path_delay min_max -format end -group_path_count 1000000 -endpoint_path_count 1 \
  > $::env(ENDPOINTS)
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
}
