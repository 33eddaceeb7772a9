source flow/open.tcl

# NETLIST
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/6_final.spef
}

report_clock_skew
set report_stage 6_final
source flow/report.tcl
