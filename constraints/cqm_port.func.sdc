# cqm_port, functional mode

create_clock -name clk -period 7.466 [get_ports clk]

# Scan is off in functional operation, so every flop is timed through its functional
# input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cqm_common.sdc]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# A bus output drives the next partition's input net up the corridor, which
# flat timing measured at up to 0.17 pF, not the 10 fF of a pin.
set_load 0.170 [get_ports {nb_out_* sb_out_*}]

source [file join [file dirname [info script]] cqm_port.ports.sdc]
