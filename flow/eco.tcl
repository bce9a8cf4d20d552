# Setup, hold and limits repaired on extracted wires, each round rerouted in place
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/hold_margin.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/checks.tcl
widen_sram_hold
widen_input_hold $::env(HOLD_INPUT_PORTS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc report_corners {label} {
  foreach corner $::env(TIMING_CORNERS) {
    puts [format "timing: %s %s %s setup wns %.3f ns hold wns %.3f ns" $::env(DESIGN) $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

# A feedthrough is an input buffer, a lane multiplexer and an output buffer,
# and its slack is what the 0.8 ns budget leaves, which no repair can raise.
# With the feedthroughs setting the worst slack, the repair stopped short of
# the paths inside the level, so they are left out of this session alone.
# The final stage and sign-off time them as the constraints say.
foreach pair $::env(ECO_FEEDTHROUGHS) {
  lassign [split $pair :] from to
  set_false_path -from [get_ports $from] -to [get_ports $to]
}

read_extracted $::env(STAGE_DIR)/routed
report_corners "routed before repair"

# The repair extracts at the rules' nominal capacitance. Where the scaled
# corners read short of the margins, the next round's margins take in the gap
# between the nominal and the scaled worst slack.
proc report_limit_violations {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {\(VIOLATED\)} $text]
  puts "eco: $count slew, load or fanout violations on the scaled corners"
  return $count
}

proc worst_slacks {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)

# Slew and load limits are kept with the room that the largest scale takes:
# 1.12 leaves 100 (1 - 1 / 1.12) = 11% of each limit in hand.
set largest 1.0
foreach entry $::env(CAP_SCALES) {
  set largest [expr {max($largest, [lindex [split $entry :] 1])}]
}
set limit_margin [expr {int(ceil(100.0 * (1.0 - 1.0 / $largest)))}]

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  tool_repair_routed $setup_margin $hold_margin $limit_margin
  read_extracted $::env(STAGE_DIR)/repaired 1
  lassign [worst_slacks] nominal_setup nominal_hold
  read_extracted $::env(STAGE_DIR)/repaired
  lassign [worst_slacks] setup hold
  report_corners "repair round $round"
  set limits [report_limit_violations $::env(STAGE_DIR)/electrical_round_$round.rpt]
  if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(HOLD_MARGIN) && $limits == 0} {
    break
  }
  set setup_margin [expr {$::env(ECO_SETUP_MARGIN) + max(0.0, $nominal_setup - $setup)}]
  set hold_margin [expr {$::env(HOLD_MARGIN) + max(0.0, $nominal_hold - $hold)}]
  puts [format "eco: next margins setup %.3f ns hold %.3f ns" $setup_margin $hold_margin]
}
global_connect
set faults [check_routing]

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
if {$faults > 0} {
  fail_stage "the repair left $faults markers, antenna violations or wiring faults"
}
