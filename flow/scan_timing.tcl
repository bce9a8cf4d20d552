# Shift paths in the flow's functional timing

# Shift paths are timed in the flow's functional mode too, so that hold repair
# covers the chains: scan_en leaves its case analysis and takes the budget of
# the scan ports, a quarter of the period of the clock it is timed against.
# Hold from scan_en is not checked, because the tester changes it only while
# the clock stands between shift and capture. Checked, it would pad the
# scan_en tree to the length of the clock tree.
proc free_scan_enable {port clock} {
  set scan_enable [get_ports $port]
  unset_case_analysis $scan_enable
  set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget $scan_enable
  set_input_delay {*}$outside -min 0.0 $scan_enable
  set_false_path -hold -from $scan_enable

  # The scan outputs are read only in shift, while scan_en stands at 1, so the
  # path from scan_en through their gates is no timing path.
  set_false_path -from $scan_enable -to [get_ports $::env(SCAN_OUT_PORTS)]
}
