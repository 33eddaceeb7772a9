[options]
mode prove
aigsmt z3
timeout 600

[engines]
abc pdr

[script]
read_verilog -sv -formal csi_selection_number.sv
read_verilog -sv -formal selection_number_check.sv
prep -top selection_number_check

[files]
csi_selection_number.sv
selection_number_check.sv
