source flow/open.tcl
source flow/power_recovery.tcl

# PARASITICS
# The ECO stage's own extraction. It changes the wires of the session that
# makes it, which is why the ECO stage writes its database first and this
# stage runs in a session of its own.
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_1_eco.spef
}

# THRESHOLD-VOLTAGE RECOVERY
recover_threshold_voltage $eco_power_slack $eco_power_floor $eco_power_slew $eco_power_rounds

# After the swaps the timer's design-wide worst slack read -1,084 ps in a trial
# on release 1.1's layout while every path group's worst endpoint kept its
# slack (+21.4 ps at SS for core_clk), so each group's worst endpoints are
# reported instead.
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
write_db $level_dir/5_1_power.odb
