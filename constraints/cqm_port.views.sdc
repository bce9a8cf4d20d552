# cqm_port functional mode for the timing views

# The views are written from this file. A driving cell on clk would be counted into every
# arc of the views, on top of the clock tree that the top builds to the pin, so drive and
# load are left to the top.

create_clock -name clk -period 7.466 [get_ports clk]

# Scan is off in functional operation, so every flop is timed through its functional
# input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cqm_common.sdc]
source [file join [file dirname [info script]] cqm_port.ports.sdc]
