name,figure,value
csi_mac_lane,bench_read_latency_cycles,3
csi_mac_lane,bench_row_update_cycles,512
csi_mac_lane,bench_select_cycles,2673
csi_mac_lane,cell_area_um2,1212.22
csi_mac_lane,core_area_um2,1838.48
csi_mac_lane,die_area_um2,1932.49
csi_mac_lane,excepted_endpoints,0
csi_mac_lane,exceptions,2
csi_mac_lane,hold_slack_ns,0.00782
csi_mac_lane,period_ns,1.25
csi_mac_lane,power_mw,2.5422
csi_mac_lane,setup_slack_ns,0.181586
csi_mac_lane,synth_cells,10193
csi_mac_lane,timed_endpoints,1544
csi_mac_lane,wire_length_um,30142.7
