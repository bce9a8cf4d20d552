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
# Output delays that count from a reference pin are kept, for
# match_reference_arrivals below.
set ::reference_output_delays {}
rename ::set_output_delay ::sdc_plain_set_output_delay
proc ::set_output_delay {args} {
  if {[lsearch -exact $args -reference_pin] >= 0} {
    lappend ::reference_output_delays $args
  }
  ::sdc_plain_set_output_delay {*}$args
}
read_sdc $::env(SDC_FUNC)
rename ::set_output_delay {}
rename ::sdc_plain_set_output_delay ::set_output_delay
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query {}
  rename ::sdc_plain_$query ::$query
}

# The port budgets count both ends of a path from one register's clock pin,
# so that the partition's clock latency drops out of a feedthrough. Sign-off
# takes that pin's arrival alike at both ends (late for setup, early for
# hold). This timer takes the other derate's arrival for an output delay's
# pin (early for setup, late for hold), and with no reconvergence credit a
# feedthrough reads the spread between the two: 0.124 ns at the slow corner
# on the partition's tree of about 1.06 ns, 0.058 ns at the fast one. Once the
# wires are extracted (read_extracted: the ECO, final and fill timing stages),
# each such output delay is moved by that spread, taken at the corner where
# its check binds: the first of TIMING_CORNERS (slow) for -max, the last
# (fast) for -min. The clock tree stage repairs without the move: with it,
# that stage's repair changed and global routing kept one Metal2 track of
# overflow at the partition's west edge (run record 013).
proc match_reference_arrivals {} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  set corners $::env(TIMING_CORNERS)
  set moved 0
  set spreads {}
  foreach record $::reference_output_delays {
    set options {}
    set positional {}
    set checks {}
    for {set at 0} {$at < [llength $record]} {incr at} {
      set word [lindex $record $at]
      if {$word in {-clock -reference_pin}} {
        lappend options $word [lindex $record [incr at]]
      } elseif {$word in {-max -min}} {
        lappend checks [string range $word 1 end]
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        lappend options $word
      } else {
        lappend positional $word
      }
    }
    lassign $positional value objects
    if {$checks eq ""} {
      set checks {max min}
    }
    set port [lindex [get_ports $objects] 0]
    foreach check $checks {
      set corner [expr {$check eq "max" ? [lindex $corners 0] : [lindex $corners end]}]
      set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
      # the capture end's arrival, as this timer takes it, and as sign-off does
      set own [lindex [find_timing_paths {*}$where -path_delay $check -to $port] 0]
      set other [lindex [find_timing_paths {*}$where -path_delay [expr {$check eq "max" ? "min" : "max"}] -to $port] 0]
      if {$own eq "" || $other eq ""} {
        # no path reaches this port in the mode set (scan_out with scan_en
        # held at 0): no check reads its delay
        continue
      }
      set spread [expr {abs([sta::time_sta_ui [[$other target_clk_path] arrival]] \
                            - [sta::time_sta_ui [[$own target_clk_path] arrival]])}]
      # setup's required time rises with the pin's arrival, hold's falls
      set shift [expr {$check eq "max" ? -$spread : $spread}]
      ::set_output_delay {*}$options -$check [expr {$value + $shift}] $objects
      dict set spreads "$check $corner" [format %.3f $spread]
      incr moved
    }
  }
  if {$moved} {
    puts "timing: $moved output delays moved to sign-off's reference arrival ([join [lmap {key value} $spreads {string cat $key " " $value}] {, }] ns)"
  }
}
source $::env(FLOW_DIR)/scan_timing.tcl
free_scan_enable $::env(SCAN_ENABLE_PORT) $::env(SCAN_ENABLE_CLOCK)

# Sign-off times scan_en's setup in shift mode, at 40 ns, from 10 ns after
# the edge. The layout times it at the functional period from the edge
# itself: a partition's tree of 2,700 loads read up to 3.4 ns at its clock
# pin, and with a quarter of the period ahead of it the top's repairs spent
# their rounds on that path.
set_input_delay -max 0.0 {*}[at_mean_arrival $::env(SCAN_ENABLE_CLOCK)] [get_ports $::env(SCAN_ENABLE_PORT)]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
tool_optimization_settings

# Repairs in the layout keep every edge under LAYOUT_MAX_TRANSITION. On a
# slower edge the corners' capacitance scale costs far more delay than the
# repair's own nominal extraction shows (a 1.7 ns edge on a 500 um net read
# 0.4 ns apart).
proc limit_layout_transition {} {
  set_max_transition $::env(LAYOUT_MAX_TRANSITION) [current_design]
}
