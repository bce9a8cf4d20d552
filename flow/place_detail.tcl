# Legal placement of every cell
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
source $::env(FLOW_DIR)/timing_setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_placement
optimize_mirroring
check_placement -verbose

source $::env(FLOW_DIR)/checks.tcl
check_macros
check_supplies
report_utilization
source $::env(FLOW_DIR)/report_timing.tcl

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_DIR)/netlist.v
