# cqm_port, scan shift mode

create_clock -name clk -period 40.0 [get_ports clk]

# Scan shift holds scan_en high, which selects the chains and forces every clock
# gate on through its test pin.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cqm_common.sdc]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# A bus output drives the next partition's input net up the corridor, which
# flat timing measured at up to 0.17 pF, not the 10 fF of a pin.
set_load 0.170 [get_ports {nb_out_* sb_out_*}]

source [file join [file dirname [info script]] cqm_port.ports.sdc]
