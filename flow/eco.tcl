# Setup, hold and limits repaired on extracted wires, each round rerouted in place
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/hold_margin.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/fill_nets.tcl
widen_sram_hold
widen_input_hold $::env(HOLD_INPUT_PORTS)
limit_layout_transition
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc report_corners {label} {
  foreach corner $::env(TIMING_CORNERS) {
    puts [format "timing: %s %s %s setup wns %.3f ns hold wns %.3f ns" $::env(DESIGN) $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

# After the first ECO, a second one repairs with the metal fill that the GDS
# of the first one took, so that the last repair of the level sees the fill's
# capacitance. The fill is drawn anew from the layout that it leaves.
# The placer reads fill shapes on Metal1 and Metal2 as obstructions, so with
# them drawn every round's legalization failed (DPL-0036) and was undone: the
# repair is given the fill from Metal3 up. make fill-timing times the levels
# with all of it.
if {[info exists ::env(FILL_SHAPES)]} {
  draw_fill_net $::env(FILL_SHAPES) {Metal1 Metal2}
}

read_extracted $::env(STAGE_DIR)/routed
report_corners "routed before repair"

# Inverter pairs that only add delay to a late feedthrough come out before
# the repairs (feedthrough_pairs.tcl), and their input nets are routed again.
source $::env(FLOW_DIR)/feedthrough_pairs.tcl
set inverter_pairs [find_feedthrough_inverter_pairs $::env(ECO_FEEDTHROUGHS) $::env(SETUP_MARGIN) 50]
if {[llength $inverter_pairs] > 0} {
  global_route -start_incremental
  foreach name [remove_inverter_pairs $inverter_pairs] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed 1 -verbose 1
  read_extracted $::env(STAGE_DIR)/unpaired
  report_corners "inverter pairs out"
}

# Slew, load and size limits keep the room that the largest scale takes:
# 1.12 leaves 100 (1 - 1 / 1.12) = 11% of each limit in hand.
set largest 1.0
foreach entry $::env(CAP_SCALES) {
  set largest [expr {max($largest, [lindex [split $entry :] 1])}]
}
set limit_margin [expr {int(ceil(100.0 * (1.0 - 1.0 / $largest)))}]

# A first round at the plain margins takes in the feedthroughs, whose input
# buffers can be too weak for the wire that routing gave them.
tool_repair_routed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $limit_margin
read_extracted $::env(STAGE_DIR)/feedthroughs
report_corners "feedthrough round"

# A feedthrough is an input buffer, a lane multiplexer and an output buffer,
# and its slack is what the 0.8 ns budget leaves, which no repair can raise.
# With the feedthroughs setting the worst slack, the repair stopped short of
# the paths inside the level, so they are left out of this session alone.
# The final stage and sign-off time them as the constraints say.
foreach pair $::env(ECO_FEEDTHROUGHS) {
  lassign [split $pair :] from to
  set_false_path -from [get_ports $from] -to [get_ports $to]
}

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
write_fill_guard_nets $::env(STAGE_DIR)/fill_guard_nets.txt $::env(FILL_GUARD_SLACK) $::env(ECO_FEEDTHROUGHS)
if {[info exists ::env(FILL_SHAPES)]} {
  remove_fill_net
}

# The abstract of a partition gives no gate area behind its inputs, so the
# router cannot see an antenna on a net into one. A net that runs far on a
# lower layer and meets its driver only through an upper one hangs on the
# partition's input gate alone while that layer is etched. The second ECO
# gives each partition input PARTITION_INPUT_GATE_AREA (um2) for the check,
# and mends what breaks the rule by jumpers, which move no cell.
if {[info exists ::env(FILL_SHAPES)] && [info exists ::env(PARTITION_INPUT_GATE_AREA)]} {
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || [string match RM_IHPSG13_* [$master getName]] || [info exists marked([$master getName])]} {
      continue
    }
    set marked([$master getName]) 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        set model [$mterm getDefaultAntennaModel]
        if {$model eq "NULL" || $model eq ""} {
          set model [$mterm createDefaultAntennaModel]
        }
        $model addGateAreaEntry $::env(PARTITION_INPUT_GATE_AREA)
        incr gates
      }
    }
  }
  set broken [check_antennas]
  puts "antenna: $broken nets into $gates partition inputs break the rule before the jumpers"
  if {$broken > 0} {
    repair_antennas -jumper_only
    global_connect
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -or_seed 1 -verbose 1
  }
}
global_connect
set faults [check_routing]

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
if {$faults > 0} {
  fail_stage "the repair left $faults markers, antenna violations or wiring faults"
}
