# UNCERTAINTY
set_clock_uncertainty -setup 38 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so the macros carry twice the derate of the cells.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# RESETS
# Both reset pins are asynchronous and reach only the first stage of their synchronizer. The bound keeps the pin's net
# short, and hold is cut because the synchronizer takes care of the release.
set resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# RING TO CORE
# The configuration bank is held from the request until the acknowledge returns, and the core copies it only after
# the synchronized request, so its paths need only arrive within a core period.
set config_bank [get_cells {u_regs.config_bank*}]
set_max_delay 1250 -ignore_clock_latency -from $config_bank -to [get_clocks core_clk]
set_false_path -hold -from $config_bank -to [get_clocks core_clk]

# The request and acknowledge toggles enter the core through two-flop synchronizers.
set core_sync_inputs [get_cells {u_regs.u_config_req_sync.stage1* u_regs.u_status_ack_sync.stage1*}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync_inputs

# CORE TO RING
# The status bank is held in the same way and copied by the ring after its synchronized request.
set status_bank [get_cells {u_regs.status_bank*}]
set_max_delay 1250 -ignore_clock_latency -from $status_bank -to [get_clocks ring_clk]
set_false_path -hold -from $status_bank -to [get_clocks ring_clk]

# The acknowledge and request toggles enter the ring domain through two-flop synchronizers.
set ring_sync_inputs [get_cells {u_regs.u_config_ack_sync.stage1* u_regs.u_status_req_sync.stage1*}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $ring_sync_inputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# SCAN CHAINS
# Chain 0 holds the ring domain, and chains 1 to 15 the core domain. Each end of a chain gets half a period of its
# clock, which in functional use times only the scan outputs.
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain == 0 ? "ring_clk" : "core_clk"}]
  set outside [expr {$chain == 0 ? $ring_outside : $core_outside}]
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set_input_delay {*}$outside -max $half_period [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $half_period [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
