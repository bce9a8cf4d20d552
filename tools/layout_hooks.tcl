# Layout steps that need the layout tool's own commands, options or messages

# The stage scripts in flow/ reach the tool's extras through these procs only.
# A proc that cannot judge its result returns -1.

# Bound on the clock tree's skew
proc tool_clock_tree_options {} {
  list -max_skew $::env(CTS_MAX_SKEW)
}

# Tracks left over the adjusted capacity at the end of global routing, from the
# router's printout. It names them (GRT-9010) only where there are some.
proc tool_route_overflow {text} {
  if {![regexp {GRT-0096\]} $text]} {
    return -1
  }
  set overflow 0
  regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks} $text -> overflow
  return $overflow
}

# Markers of the router's own rule check of the routed layout
proc tool_router_markers {report} {
  sta::redirect_string_begin
  detailed_route -check_only -output_drc $report
  set text [sta::redirect_string_end]
  if {![regexp {Number of violations = (\d+)} $text -> markers]} {
    return -1
  }
  return $markers
}

# Opens, dead ends and loops in the metal of each net
proc tool_wiring_faults {} {
  check_wiring
}

# Setup, hold and limits repaired on extracted wires, each round rerouted and
# extracted again, and undone where it loses. The limit margin is in percent of
# the slew and capacitance limits.
proc tool_repair_routed {setup_margin hold_margin limit_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -cap_margin $limit_margin -slew_margin $limit_margin] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
}

# Repairs may spend area on timing (OPT_AREA_PER_PERIOD, the area in percent
# that one percent of the period is worth), run their further rounds, and keep
# the buffers of the ports, which sign-off asks for.
proc tool_optimization_settings {} {
  set_opt_config -effort high -area_per_period $::env(OPT_AREA_PER_PERIOD) -keep_port_buffers 1
}
