# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]

# MODE
# Scan shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] csi_mac_lane.sdc]
