# draba_cqm functional mode for the timing views

# The views are written from this file. A driving cell on clk or pclk would be counted into
# every arc of the views, on top of the chip's own clock tree to the pins, so drive and load
# are left to the chip.

create_clock -name clk -period 7.466 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Scan is off in functional operation, so every flop is timed through its functional
# input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cqm_common.sdc]
source [file join [file dirname [info script]] draba_cqm.ports.sdc]
