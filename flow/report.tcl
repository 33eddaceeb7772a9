set report_dir $level_dir/reports
file mkdir $report_dir
# PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $report_dir/$report_stage.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $report_dir/$report_stage.hold.rpt

# The SRAMs and lanes are timed by their views, so their own paths are listed apart.
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [[$inst getMaster] getName]
  }
}
set cells {}
foreach master [lsort -unique $blocks] {
  set cells [concat $cells [get_cells -quiet -filter "ref_name == $master"]]
}
set blocks $cells
if {[llength $blocks] > 0} {
  report_checks -path_delay max -corner slow -from $blocks -group_path_count 10 -format end > $report_dir/$report_stage.macros.rpt
  report_checks -path_delay max -corner slow -to $blocks -group_path_count 10 -format end >> $report_dir/$report_stage.macros.rpt
  report_checks -path_delay min -corner fast -to $blocks -group_path_count 10 -format end >> $report_dir/$report_stage.macros.rpt
}
check_setup -verbose > $report_dir/$report_stage.check_setup.rpt

# FIGURES
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set hold_tns [sta::total_negative_slack -min -corner fast]

set cells 0
set slvt 0
set std_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
      || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set std_area [expr {$std_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set handle [open $report_dir/$report_stage.figures w]
puts $handle [format "setup_wns_ps %.1f" $setup_wns]
puts $handle [format "setup_tns_ps %.1f" $setup_tns]
puts $handle [format "hold_wns_ps %.1f" $hold_wns]
puts $handle [format "hold_tns_ps %.1f" $hold_tns]
puts $handle "cells $cells"
puts $handle [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $handle [format "cell_area_um2 %.1f" $std_area]
puts $handle [format "core_area_um2 %.1f" $core_area]
close $handle
puts "figures: [exec cat $report_dir/$report_stage.figures | tr \\n { }]"
report_design_area
