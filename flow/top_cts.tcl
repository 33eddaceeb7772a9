source flow/open.tcl
source flow/clock_procs.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_wire_rc -clock -layer M5
set clock_report [open $level_dir/reports/4_cts.clock.rpt w]

# The constraints are read again once the tree stands, so that port budgets
# follow the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement
puts $clock_report "after the tree"
report_clock_balance $clock_report
flush $clock_report

# REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The kit's delay cells are barred by the platform's pattern for weak cells.
# They are freed for hold repair alone, where one of them replaces several
# buffers.
unset_dont_use [get_lib_cells $hold_delay_cells]
set hold_failed [catch {repair_timing -hold -hold_margin $clock_hold_margin} hold_error]
set_dont_use $::env(DONT_USE)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $clock_report "\nafter repair"
report_clock_balance $clock_report
close $clock_report
puts [exec cat $level_dir/reports/4_cts.clock.rpt]
report_clock_skew
set report_stage 4_cts
source flow/report.tcl

# A failed hold repair keeps its database apart, so that routing never starts
# from it.
if {$hold_failed} {
  write_db $level_dir/4_cts.failed.odb
  error $hold_error
}
write_db $level_dir/4_cts.odb
