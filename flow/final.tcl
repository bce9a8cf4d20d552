# Extraction and timing of the routed level at each corner, and its final files
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/checks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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

# Nets that the metal fill keeps further from (flow/fill.py): every clock
# net, and every net whose worst setup slack at either corner is under
# FILL_GUARD_SLACK. A path under that slack has all of its nets in the list.
proc write_fill_guard_nets {listing limit} {
  set found {}
  foreach net [sta::find_all_clk_nets] {
    dict set found [get_full_name $net] clock
  }
  set slack_nets 0
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[dict exists $found $name]} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      lappend drivers [sta::get_port_pin_error port $port]
    }
    set worst ""
    foreach driver $drivers {
      foreach vertex [$driver vertices] {
        set worst_path [sta::vertex_worst_slack_path $vertex max]
        if {$worst_path eq "NULL" || $worst_path eq ""} {
          continue
        }
        set slack [sta::time_sta_ui [$worst_path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst ne "" && $worst < $limit} {
      dict set found $name [format %.3f $worst]
      incr slack_nets
    }
  }
  set channel [open $listing w]
  puts $channel "# Written by flow/final.tcl: clock nets, and nets under $limit ns of setup slack"
  dict for {name why} $found {
    puts $channel "$name $why"
  }
  close $channel
  puts "fill: [expr {[dict size $found] - $slack_nets}] clock nets and $slack_nets nets under $limit ns kept further from the metal fill"
}
write_fill_guard_nets $::env(STAGE_DIR)/fill_guard_nets.txt $::env(FILL_GUARD_SLACK)
report_clock_skew > $::env(STAGE_DIR)/skew.rpt
