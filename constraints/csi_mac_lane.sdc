# UNCERTAINTY
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set lane_inputs [get_ports {rst scan_in in_valid in_clear in_a[*] in_b[*]}]
set lane_outputs [get_ports {scan_out out_valid out_acc_i[*] out_acc_q[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $lane_inputs
set_load 8 $lane_outputs

# The Liberty views are written with ::lane_views set and no driver on the clock, because write_timing_model would add
# the driver's delay to every arc of the view.
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# PORT BUDGETS
# Every port is registered on both sides, so each side gets half a period.
source /opt/signoff/sdc.tcl
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $half_period $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $half_period $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
