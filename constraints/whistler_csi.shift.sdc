# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Scan shift holds both test pins high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester keeps both resets released while it shifts.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] whistler_csi.sdc]

# CORE PORTS
# While the chains shift, every functional port gets half the shift period on each side.
set core_inputs [get_ports {srs_valid srs_data[*] srs_user[*] srs_subband[*] srs_last srs_select
  rd_req_valid rd_req_addr[*] res_ready}]
set core_outputs [get_ports {srs_ready rd_req_ready rd_rsp_valid rd_rsp_last rd_rsp_data[*] res_valid res_data[*]
  res_last}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
