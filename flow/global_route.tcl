# Global routing, antenna repair and fill
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/checks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# diodes at the partitions' pins
if {[info exists ::env(BLOCK_PIN_DIODE)]} {
  source $::env(FLOW_DIR)/block_antennas.tcl
  protect_block_pins $::env(BLOCK_PIN_DIODE)
  global_connect
  detailed_placement
}

# Capacity held back on the crowded lower layers
foreach adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# Routing must end with no track over the adjusted capacity.
proc route_globally {report} {
  file delete -force $::env(STAGE_DIR)/$report
  sta::redirect_string_begin
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(STAGE_DIR)/$report -verbose
  set text [sta::redirect_string_end]
  puts $text
  set overflow [tool_route_overflow $text]
  if {$overflow < 0} {
    fail_stage "global routing gave no count of its overflow"
  }
  puts "route: global overflow $overflow tracks ($report)"
  if {$overflow > 0} {
    fail_stage "global routing ends with an overflow of $overflow tracks, see $::env(STAGE_DIR)/$report"
  }
}
route_globally congestion.rpt

# No repair here. Hold repaired on these estimates came out short once
# extracted, and routing again after a repair left overflow, so the eco stage
# repairs on extracted wires instead.
estimate_parasitics -global_routing
puts [format "timing: %s global_route setup wns %.3f ns tns %.3f ns hold wns %.3f ns" \
  $::env(DESIGN) [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
puts "antenna: [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt] violations left on global routes"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_macros
check_supplies
report_utilization

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_DIR)/netlist.v
