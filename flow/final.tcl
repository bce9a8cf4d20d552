# Extraction and timing of the routed level at each corner, and its final files
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/checks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Spares leave the lock that held them in place through the repairs, so that
# the level's only fixed cells are its macros.
source $::env(FLOW_DIR)/spares.tcl
release_spares
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_DIR)/netlist.v

source $::env(FLOW_DIR)/parasitics.tcl
read_extracted $::env(STAGE_DIR)/final

check_macros
check_supplies
check_clock_trees
check_fanout_tree $::env(SCAN_ENABLE_PORT)
report_utilization
foreach corner $::env(TIMING_CORNERS) {
  puts [format "timing: %s final %s setup wns %.3f ns tns %.3f ns hold wns %.3f ns tns %.3f ns" $::env(DESIGN) $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  report_checks -corner $corner -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_DIR)/setup_paths_$corner.rpt
  report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_DIR)/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

source $::env(FLOW_DIR)/fill_nets.tcl
write_fill_guard_nets $::env(STAGE_DIR)/fill_guard_nets.txt $::env(FILL_GUARD_SLACK)
report_clock_skew > $::env(STAGE_DIR)/skew.rpt
