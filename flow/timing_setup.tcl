# Constraints and wire values for timing on the placement

# Queries of the SDC that match nothing are collected and fail the stage.
set ::sdc_unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::sdc_plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set result [::sdc_plain_QUERY {*}$args]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::sdc_unmatched "QUERY $args"
    }
    return $result
  }]
}
read_sdc $::env(SDC_FUNC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query {}
  rename ::sdc_plain_$query ::$query
}
source $::env(FLOW_DIR)/scan_timing.tcl
free_scan_enable $::env(SCAN_ENABLE_PORT) $::env(SCAN_ENABLE_CLOCK)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
tool_optimization_settings
