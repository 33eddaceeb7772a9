# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Functional use holds both test pins low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] whistler_csi.sdc]

# SRS INGEST
set srs_inputs [get_ports {srs_valid srs_data[*] srs_user[*] srs_subband[*] srs_last srs_select}]
set_input_delay {*}$core_outside -max 560 $srs_inputs
set_input_delay {*}$core_outside -min 0 $srs_inputs
set_output_delay {*}$core_outside -max 560 [get_ports srs_ready]
set_output_delay {*}$core_outside -min 0 [get_ports srs_ready]

# CHANNEL READ PORT
set read_inputs [get_ports {rd_req_valid rd_req_addr[*]}]
set read_outputs [get_ports {rd_req_ready rd_rsp_valid rd_rsp_last rd_rsp_data[*]}]
set_input_delay {*}$core_outside -max 500 $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max 625 $read_outputs
set_output_delay {*}$core_outside -min 0 $read_outputs

# RESULT STREAM
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_delay {*}$core_outside -max 500 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 500 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
