source flow/open.tcl
estimate_parasitics -placement
set report_stage $::env(STAGE)
source flow/report.tcl
