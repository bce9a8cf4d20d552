# Metal-only functional ECO of a routed level on its spare cells
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/checks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set report [open $::env(STAGE_DIR)/eco_report.txt w]

# A level without rules is carried over as it is.
set touched {}
if {$::env(ECO_RULES) ne ""} {
  source $::env(FLOW_DIR)/eco_map.tcl
  set touched [eco_map $::env(ECO_RULES)]
  foreach line $::eco_log {
    puts $report $line
  }
}

# the spares that the ECO took, for the spare report
set channel [open $::env(STAGE_DIR)/taken_spares.txt w]
foreach name [lsort [expr {[info exists ::eco_used] ? $::eco_used : {}}]] {
  puts $channel $name
}
close $channel

# Only the touched nets lose their wires. The router takes the wires of
# every other net as they are and routes the touched ones around them, and
# each held net must come out with the same wire.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return none
  }
  set box [$wire getBBox]
  list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set held [dict create]
foreach net [$block getNets] {
  if {[$net getName] ni $touched && ![$net isSpecial]} {
    dict set held [$net getName] [wire_signature $net]
  }
}

if {[llength $touched] > 0} {
  global_route -start_incremental
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed 1 -verbose 1

  # An antenna on a new wire is mended by a jump to the next layer up, never
  # by a diode, which would be a new cell.
  set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna_routed.rpt]
  puts "eco: $antennas antenna violations after routing"
  if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -or_seed 1 -verbose 1
  }

  set moved {}
  dict for {name signature} $held {
    if {[wire_signature [$block findNet $name]] ne $signature} {
      lappend moved $name
    }
  }
  puts "eco: [dict size $held] held nets, [llength $moved] of them rerouted"
  if {[llength $moved] > 0} {
    fail_stage "the ECO's routing moved the wires of [llength $moved] held nets, [lindex $moved 0] first"
  }

  foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length 0.0
    if {$wire ne "NULL" && $wire ne ""} {
      set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
    }
    set line [format "net %s %d pins %.1f um" $name [llength [$net getITerms]] $length]
    puts $report $line
    puts "eco: $line"
  }
}
close $report

set faults [check_routing]
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
if {$faults > 0} {
  fail_stage "the ECO left $faults markers, antenna violations or wiring faults"
}
