name,figure,value
csi_mac_lane,bench_row_update_cycles,512
csi_mac_lane,cell_area_um2,1212.22
csi_mac_lane,core_area_um2,1838.48
csi_mac_lane,die_area_um2,1932.49
csi_mac_lane,excepted_endpoints,0
csi_mac_lane,exceptions,2
csi_mac_lane,hold_slack_ns,0.00782
csi_mac_lane,period_ns,1.25
csi_mac_lane,power_mw,3.22707
csi_mac_lane,setup_slack_ns,0.181586
csi_mac_lane,synth_cells,10193
csi_mac_lane,timed_endpoints,1544
csi_mac_lane,wire_length_um,30142.7
whistler_csi,bench_read_latency_cycles,3
whistler_csi,bench_row_update_cycles,512
whistler_csi,bench_select_cycles,2673
whistler_csi,cell_area_um2,12052.6
whistler_csi,core_area_um2,61312.6
whistler_csi,die_area_um2,62409.3
whistler_csi,excepted_endpoints,608
whistler_csi,exceptions,16
whistler_csi,hold_slack_ns,0.004196
whistler_csi,max_delays_ns,1.25
whistler_csi,period_ns,1.25
whistler_csi,power_mw,108.232
whistler_csi,setup_slack_ns,0.021744
whistler_csi,synth_cells,74793
whistler_csi,timed_endpoints,51250
whistler_csi,wire_length_um,941553
whistler_csi-eco1,bench_read_latency_cycles,3
whistler_csi-eco1,bench_row_update_cycles,512
whistler_csi-eco1,bench_select_cycles,2673
whistler_csi-eco1,cell_area_um2,12072.2
whistler_csi-eco1,core_area_um2,61312.6
whistler_csi-eco1,die_area_um2,62409.3
whistler_csi-eco1,excepted_endpoints,608
whistler_csi-eco1,exceptions,16
whistler_csi-eco1,hold_slack_ns,0.004155
whistler_csi-eco1,max_delays_ns,1.25
whistler_csi-eco1,period_ns,1.25
whistler_csi-eco1,power_mw,108.243
whistler_csi-eco1,setup_slack_ns,0.014992
whistler_csi-eco1,synth_cells,74828
whistler_csi-eco1,timed_endpoints,51314
whistler_csi-eco1,wire_length_um,943603
whistler_csi-eco2,bench_read_latency_cycles,3
whistler_csi-eco2,bench_row_update_cycles,512
whistler_csi-eco2,bench_select_cycles,2673
whistler_csi-eco2,cell_area_um2,12120.3
whistler_csi-eco2,core_area_um2,61312.6
whistler_csi-eco2,die_area_um2,62409.3
whistler_csi-eco2,excepted_endpoints,608
whistler_csi-eco2,exceptions,16
whistler_csi-eco2,hold_slack_ns,0.005653
whistler_csi-eco2,max_delays_ns,1.25
whistler_csi-eco2,period_ns,1.25
whistler_csi-eco2,power_mw,108.129
whistler_csi-eco2,setup_slack_ns,0.016861
whistler_csi-eco2,synth_cells,74457
whistler_csi-eco2,timed_endpoints,51338
whistler_csi-eco2,wire_length_um,1.19979e+06
whistler_csi-r2,bench_read_latency_cycles,3
whistler_csi-r2,bench_row_update_cycles,512
whistler_csi-r2,bench_select_cycles,2673
whistler_csi-r2,cell_area_um2,12117.3
whistler_csi-r2,core_area_um2,61312.6
whistler_csi-r2,die_area_um2,62409.3
whistler_csi-r2,excepted_endpoints,608
whistler_csi-r2,exceptions,16
whistler_csi-r2,hold_slack_ns,0.005534
whistler_csi-r2,max_delays_ns,1.25
whistler_csi-r2,period_ns,1.25
whistler_csi-r2,power_mw,108.128
whistler_csi-r2,setup_slack_ns,0.016861
whistler_csi-r2,synth_cells,74828
whistler_csi-r2,timed_endpoints,51338
whistler_csi-r2,wire_length_um,1.19928e+06
