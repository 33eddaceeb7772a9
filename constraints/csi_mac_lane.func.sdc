# CLOCKS
create_clock -name core_clk -period 1250 [get_ports clk]

# MODE
# Functional use holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] csi_mac_lane.sdc]
