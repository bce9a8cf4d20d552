# Global placement, port buffers and electrical repair
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
source $::env(FLOW_DIR)/timing_setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

limit_layout_transition
buffer_ports
source $::env(FLOW_DIR)/feedthrough_drive.tcl
size_feedthrough_port_buffers $::env(ECO_FEEDTHROUGHS) $::env(FEEDTHROUGH_INPUT_BUFFER)
global_placement -timing_driven -routability_driven -routability_target_rc_metric $::env(PLACE_ROUTE_DEMAND) -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
puts [format "timing: %s place_global before timing repair setup wns %.3f ns tns %.3f ns" \
  $::env(DESIGN) [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::env(STAGE_DIR)/setup_paths_before_repair.rpt
repair_timing -setup

source $::env(FLOW_DIR)/spares.tcl
insert_spares

# The placer spreads the logic round the locked islands, which the legalizer
# otherwise shoves aside into crowded rows (7 tracks of global overflow next
# to an island of the top).
global_placement -incremental -timing_driven -routability_driven \
  -routability_target_rc_metric $::env(PLACE_ROUTE_DEMAND) -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design
global_connect

source $::env(FLOW_DIR)/checks.tcl
check_constraints
check_macros
check_supplies 1
report_utilization
source $::env(FLOW_DIR)/report_timing.tcl

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_DIR)/netlist.v
