# Detailed routing on the global routes, with the router's own antenna cure
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/checks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $::env(STAGE_DIR)/drc_route.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed 1 -verbose 1
set faults [check_routing]

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
if {$faults > 0} {
  fail_stage "routing left $faults markers, antenna violations or wiring faults"
}
