# Runs one mode's SDC in plain tclsh and prints the budget commands it gives, one a line

set clocks [dict create]

proc record {args} {
  puts [join $args "\t"]
}

# Objects are words of the form kind:name, so that the records keep the patterns.
proc get_ports {patterns} {
  lmap pattern $patterns { string cat port: $pattern }
}
proc all_inputs {} { return port:@inputs }
proc all_outputs {} { return port:@outputs }
proc get_clocks {names} {
  lmap name $names { string cat clock: $name }
}
proc all_clocks {} {
  lmap name [dict keys $::clocks] { string cat clock: $name }
}
proc current_design {} { return design }

proc get_property {object property} {
  if {$property ne "period" || ![regexp {^clock:(.+)$} $object -> name] || ![dict exists $::clocks $name]} {
    error "sdc_record: no property $property of $object"
  }
  dict get $::clocks $name
}

# the value of -name, and the words that no option takes
proc options {words flags valued} {
  set found [dict create]
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $flags} {
      dict set found $word 1
    } elseif {$word in $valued} {
      incr index
      dict set found $word [lindex $words $index]
    } else {
      lappend rest $word
    }
  }
  list $found $rest
}

proc names {objects} {
  join [lmap object $objects { lindex [split $object :] 1 }] " "
}

proc create_clock {args} {
  lassign [options $args {} {-name -period -waveform}] found objects
  dict set ::clocks [dict get $found -name] [dict get $found -period]
  record clock [dict get $found -name] [dict get $found -period] [names [concat {*}$objects]]
}

proc set_clock_uncertainty {args} {
  lassign [options $args {-setup -hold} {}] found rest
  set value [lindex $rest 0]
  foreach check {setup hold} {
    if {[dict exists $found -$check] || ![dict exists $found -setup] && ![dict exists $found -hold]} {
      record uncertainty $check $value
    }
  }
}

foreach {command kind} {set_input_delay input_delay set_output_delay output_delay} {
  proc $command {args} [string map [list KIND $kind] {
    lassign [options $args {-max -min -add_delay} {-clock -reference_pin -clock_fall}] found rest
    lassign $rest value objects
    foreach side {max min} {
      if {[dict exists $found -$side] || ![dict exists $found -max] && ![dict exists $found -min]} {
        record KIND $side $value [names $objects]
      }
    }
  }]
}

proc set_load {args} {
  lassign [options $args {-pin_load -wire_load} {-min -max}] found rest
  lassign $rest value objects
  record load $value [names $objects]
}

proc set_driving_cell {args} {
  lassign [options $args {} {-lib_cell -pin -library}] found objects
  record driving_cell [dict get $found -lib_cell] [names [concat {*}$objects]]
}

proc set_max_delay {args} {
  lassign [options $args {-ignore_clock_latency} {-from -to -through}] found rest
  if {[dict exists $found -from]} {
    record max_delay [lindex $rest 0] [names [dict get $found -from]]
  }
}

proc set_false_path {args} {
  lassign [options $args {-setup -hold} {-from -to -through}] found rest
  set check [expr {[dict exists $found -hold] ? "hold" : [dict exists $found -setup] ? "setup" : "both"}]
  if {[dict exists $found -from]} {
    record false_path $check [names [dict get $found -from]]
  }
}

proc set_case_analysis {value objects} {
  record case_analysis $value [names $objects]
}

proc set_timing_derate {args} {}
proc set_max_fanout {args} {}

source [lindex $argv 0]
