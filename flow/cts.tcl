# Clock tree, then timing and hold repair on propagated clocks
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/feedthrough_drive.tcl
source $::env(FLOW_DIR)/clock_gate_placement.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
place_clock_gates $::env(CLOCK_GATE_DISTANCE)
detailed_placement
estimate_parasitics -placement

# The kit's fanout limit of 8 binds the leaves. The builder spaces its own
# buffers on this kit, so no distance between them is given.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}[tool_clock_tree_options]
give_small_clocks_a_tree
source $::env(FLOW_DIR)/spares.tcl
protect_spares 1

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/hold_margin.tcl
widen_sram_hold
widen_input_hold $::env(HOLD_INPUT_PORTS)
limit_layout_transition
estimate_parasitics -placement
report_clock_skew > $::env(STAGE_DIR)/skew.rpt

repair_design
buffer_feedthrough_inputs $::env(FEEDTHROUGH_INPUT_PINS) $::env(FEEDTHROUGH_INPUT_BUFFER) $::env(MACRO_HALO)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Cells off the critical paths give back slack for area where the level sets
# a share of its paths to recover
if {$::env(RECOVER_AREA_PERCENT) > 0} {
  repair_timing -recover_power $::env(RECOVER_AREA_PERCENT)
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_fanout_tree $::env(SCAN_ENABLE_PORT)
check_clock_trees
check_macros
check_supplies
report_utilization
source $::env(FLOW_DIR)/report_timing.tcl

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_DIR)/netlist.v
