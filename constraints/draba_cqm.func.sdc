# draba_cqm, functional mode

create_clock -name clk -period 7.466 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Scan is off in functional operation, so every flop is timed through its functional
# input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cqm_common.sdc]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rel*_valid rel*_data}]

source [file join [file dirname [info script]] draba_cqm.ports.sdc]
