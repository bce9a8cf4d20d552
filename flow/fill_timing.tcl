# Setup and hold of the routed level with its GDS fill in the extraction
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/parasitics.tcl

# functional mode, as sign-off times it
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

proc report_slack {label} {
  foreach corner $::env(TIMING_CORNERS) {
    puts [format "timing: %s %s %s setup wns %.3f ns tns %.3f ns hold wns %.3f ns tns %.3f ns" $::env(DESIGN) $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  # Feedthroughs from port to port: their budget is 0.8 ns pin to pin, so
  # what the fill takes from their slack it adds to their delay.
  set corner [lindex $::env(TIMING_CORNERS) 0]
  foreach {from to} {nb_in_* nb_out_* sb_in_* sb_out_*} {
    set ins [get_ports -quiet $from]
    set outs [get_ports -quiet $to]
    if {[llength $ins] == 0 || [llength $outs] == 0} {
      continue
    }
    set worst [lindex [find_timing_paths -corner $corner -path_delay max -from $ins -to $outs] 0]
    if {$worst eq ""} {
      error "no path from $from to $to"
    }
    puts [format "timing: %s %s %s feedthrough %s to %s setup wns %.3f ns" $::env(DESIGN) $label $corner \
      $from $to [sta::time_sta_ui [$worst slack]]]
  }
}

read_extracted $::env(STAGE_DIR)/without_fill
report_slack "without fill"

# Fill is floating metal. Drawn here as one grounded net, its coupling counts
# in full, so the slack is a bound on what the fill costs.
source $::env(FLOW_DIR)/fill_nets.tcl
draw_fill_net $::env(FILL_SHAPES)

read_extracted $::env(STAGE_DIR)/with_fill
report_slack "with fill"
foreach corner $::env(TIMING_CORNERS) {
  report_checks -corner $corner -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_DIR)/setup_paths_$corner.rpt
}
