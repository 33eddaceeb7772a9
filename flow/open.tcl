set_thread_count $::env(THREADS)

# The kit's fast and slow views differ in a few arcs of XOR and half-adder
# cells, and some of its views time from output ports. Both are known and
# change no path here.
suppress_message STA 1111
suppress_message STA 1212
source $::env(SETTINGS)
set level_dir $::env(LEVEL_DIR)

# CORNERS
# Setup is repaired at SS and hold at FF. The SRAM and block views are read
# into both corners, the SRAMs with their typical view.
define_corners slow fast
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_SS_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_FF_LIBS)] {
  read_liberty -corner fast $lib
}

# DESIGN
if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
} else {
  read_db $::env(INPUT)
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# The functional constraints hold the scan enable low. The flow leaves it free,
# so that the chains' shift paths are timed too and get their hold repair.
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
