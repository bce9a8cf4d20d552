# Setup timing at the slow corner on estimated wires
estimate_parasitics -placement
set stage [file tail $::env(STAGE_DIR)]
puts [format "timing: %s %s setup wns %.3f ns tns %.3f ns" $::env(DESIGN) $stage \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -sort_by_slack -group_path_count 50 -format end > $::env(STAGE_DIR)/setup_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(STAGE_DIR)/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
