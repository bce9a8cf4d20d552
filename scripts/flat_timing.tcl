# Flat timing of draba_cqm and its partitions at one corner, in one mode

set out $::env(CHECK_DIR)
file mkdir $out
set figures [open $out/figures.txt w]
set read_files [open $out/files.txt w]

proc need_file {kind path} {
  if {![file readable $path]} {
    error "flat timing: $kind $path is missing"
  }
  puts $::read_files "$kind $path"
}

proc figure {name value} {
  puts $::figures "$name $value"
}

# libraries of the corner, netlists of both levels
foreach lef $::env(CHECK_LEFS) {
  need_file lef $lef
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  need_file liberty $lib
  read_liberty $lib
}
need_file netlist $::env(PARTITION_NETLIST)
need_file netlist $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

# The linker names each copy's module apart (cqm_port, cqm_port_u_port1 and so on).
set partitions {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set module [get_property $cell ref_name]
  if {($module eq $::env(PARTITION) || [string match $::env(PARTITION)_* $module]) && [string first / [get_full_name $cell]] < 0} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] == 0} {
  error "flat timing: no instance of $::env(PARTITION) in $::env(TOP)"
}
figure partitions [join $partitions ,]

# the partition's SPEF at each of its instances, then the top's own
foreach instance $::env(SPEF_INSTANCES) {
  need_file "spef $instance" $::env(PARTITION_SPEF)
  read_spef -path $instance $::env(PARTITION_SPEF)
}
need_file "spef $::env(TOP)" $::env(TOP_SPEF)
read_spef $::env(TOP_SPEF)

# Port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
need_file sdc $::env(CHECK_SDC)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# port groups of the partition, one for each pattern that its port budgets name
need_file "partition budgets" $::env(PARTITION_PORTS_SDC)
set handle [open $::env(PARTITION_PORTS_SDC)]
set budgets [read $handle]
close $handle
regsub -all -line {^\s*#.*$} $budgets "" budgets
set port_patterns {}
foreach {match names} [regexp -all -inline {get_ports\s+\{?([^\]\}]+)\}?\]} $budgets] {
  foreach pattern $names {
    if {[lsearch -exact $port_patterns $pattern] < 0} {
      lappend port_patterns $pattern
    }
  }
}
if {[llength $port_patterns] == 0} {
  error "flat timing: $::env(PARTITION_PORTS_SDC) names no ports"
}
close $read_files

# Drivers without parasitics that still have loads: a SPEF that was not read,
# or one from another layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing [dict create]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat timing: unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  set owner [lindex [split $name /] 0]
  if {[lsearch -exact $partitions $owner] < 0} {
    set owner $::env(TOP)
  }
  dict incr missing $owner
}
set unannotated 0
dict for {owner count} $missing {
  incr unannotated $count
  figure unannotated_$owner $count
}
figure unannotated $unannotated

# whole design
figure setup_wns [format %.4f [sta::worst_slack -max]]
figure setup_tns [format %.4f [sta::total_negative_slack -max]]
figure hold_wns [format %.4f [sta::worst_slack -min]]
figure hold_tns [format %.4f [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/hold_paths.rpt

# Hops. Each is the worst path of a selection, at setup and at hold.
set hops [open $out/hops.tsv w]
puts $hops "bus\thop\tcheck\tslack_ns\tpaths\tstartpoint\tendpoint"
set hop_report [open $out/hops.rpt w]

proc worst_of {selection check start_prefix end_prefix} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set count 0
  foreach end $ends {
    set start_name [get_full_name [get_property $end startpoint]]
    set end_name [get_full_name [get_property $end endpoint]]
    if {![string match $start_prefix $start_name] || ![string match $end_prefix $end_name]} {
      continue
    }
    incr count
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  list $worst $count
}

proc hop {bus name required selection {start_prefix *} {end_prefix *} {checks {setup hold}}} {
  foreach check $checks {
    lassign [worst_of $selection $check $start_prefix $end_prefix] worst count
    if {$worst eq ""} {
      puts $::hops [join [list $bus $name $check [expr {$required ? "missing" : "none"}] 0 - -] "\t"]
      continue
    }
    set slack [format %.4f [get_property $worst slack]]
    puts $::hops [join [list $bus $name $check $slack $count [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]] "\t"]
    puts $::hop_report "== $bus $name, worst $check path"
    sta::redirect_string_begin
    report_checks {*}$selection -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
      -to [get_property $worst endpoint] -fields {slew cap fanout} -digits 3
    puts $::hop_report [sta::redirect_string_end]
  }
}

proc register_clock_pins {prefix} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $prefix [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

if {$::env(CHECK_MODE) eq "func"} {
  foreach partition $partitions {
    hop nb "station -> $partition taps" 1 [list -through [get_pins $partition/nb_in_*]] * $partition/*
  }
  foreach partition $partitions {
    set lanes [register_clock_pins $partition/*]
    hop sb "$partition lanes -> pin registers" 1 [list -from $lanes -through [get_pins $partition/sb_out_*]]
  }
}
# Pin groups with the mode in which they must have paths. Reset inputs have no
# hold check.
set pin_groups {
  "evt inputs"        from {evt*_valid evt*_data}                            func
  "evt_ready outputs" to   {evt*_ready}                                       func
  "rel outputs"       to   {rel*_valid rel*_data}                             func
  "rel_credit inputs" from {rel*_credit}                                      func
  "APB inputs"        from {psel penable pwrite paddr* pwdata* pstrb* pprot*} func
  "APB outputs"       to   {prdata* pready pslverr}                          func
  "scan inputs"       from {scan_in*}                                         shift
  "scan outputs"      to   {scan_out*}                                        shift
  "resets"            from {rst_n presetn}                                    func
}
foreach {name direction ports mode} $pin_groups {
  set checks [expr {$name eq "resets" ? "setup" : "setup hold"}]
  hop pins $name [expr {$mode eq $::env(CHECK_MODE)}] [list -$direction [get_ports $ports]] * * $checks
}
close $hops
close $hop_report

# Worst path through each port group of each partition. Setup and hold are both
# written at each corner. A group with no timed path through it (outputs that drive
# nothing, tied inputs, hold under a false path) is written as none.
if {$::env(CHECK_MODE) eq "func"} {
  set groups [open $out/partition_pins.tsv w]
  puts $groups "partition\tgroup\tpattern\tbits\tcheck\tslack_ns\tstartpoint\tendpoint"
  foreach partition $partitions {
    foreach pattern $port_patterns {
      set pins [get_pins -quiet $partition/$pattern]
      if {[llength $pins] == 0} {
        error "flat timing: the partition's port budgets name $pattern, which $partition lacks"
      }
      set group [string trimright $pattern *_]
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
          }
        }
        set row [list $partition $group $pattern [llength $pins] $check]
        if {$worst eq ""} {
          lappend row none - -
        } else {
          lappend row [format %.4f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]
        }
        puts $groups [join $row "\t"]
      }
    }
  }
  close $groups
}

# Feedthroughs: the late arrival at each output pin less that at its input pin,
# rise and fall apart. A bit whose input is tied off or whose output drives
# nothing has no arrival and is counted apart.
set feeds [open $out/feedthroughs.tsv w]
puts $feeds "bus\tpartition\tinput\toutput\tdelay_ns"
foreach partition $partitions {
  foreach {bus input_stem output_stem} {nb nb_in_ nb_out_ sb sb_in_ sb_out_} {
    set measured 0
    set idle 0
    foreach input [get_pins $partition/$input_stem*] {
      set input_name [get_full_name $input]
      set output_name [string map [list /$input_stem /$output_stem] $input_name]
      set output [get_pins $output_name]
      set delay ""
      foreach edge {rise fall} {
        set from [get_property $input arrival_max_$edge]
        set to [get_property $output arrival_max_$edge]
        if {![string is double -strict $from] || ![string is double -strict $to] || abs($from) > 1e6 || abs($to) > 1e6} {
          continue
        }
        if {$delay eq "" || $to - $from > $delay} {
          set delay [expr {$to - $from}]
        }
      }
      if {$delay eq ""} {
        incr idle
        continue
      }
      incr measured
      puts $feeds [join [list $bus $partition $input_name $output_name [format %.4f $delay]] "\t"]
    }
    figure feedthrough_bits_${bus}_$partition $measured
    figure feedthrough_idle_${bus}_$partition $idle
  }
}
close $feeds

# clock arrival at every rising-edge register, early and late
if {$::env(CHECK_MODE) eq "func"} {
  proc is_memory {pin} {
    get_property [get_property [get_property $pin instance] liberty_cell] is_memory
  }
  set clocks [open $out/clock_pins.tsv w]
  puts $clocks "pin\tclock\tkind\tearly_ns\tlate_ns"
  foreach clock {clk pclk} {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      puts $clocks [join [list [get_full_name $pin] $clock [expr {[is_memory $pin] ? "memory" : "register"}] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
    }
  }
  set registers 0
  set memories 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[is_memory $pin]} {
      incr memories
    } else {
      incr registers
    }
  }
  figure registers $registers
  figure memory_clock_pins $memories
  sta::redirect_string_begin
  report_clock_skew -clock clk -digits 4
  figure clock_skew_report [join [split [string trim [sta::redirect_string_end]] "\n"] " | "]
  foreach partition $partitions {
    set pin [get_pins $partition/clk]
    figure clock_pin_$partition "[get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
  close $clocks
}

# Register paths across the level boundary, with the clock arrival at both ends,
# midway between early and late. Each endpoint keeps up to 20 paths, so that every
# register that launches into it is seen and not only the worst.
if {$::env(CHECK_MODE) eq "func"} {
  proc owner {name} {
    set first [lindex [split $name /] 0]
    expr {[lsearch -exact $::partitions $first] >= 0 ? $first : $::env(TOP)}
  }
  proc middle {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
  }
  set boundary [open $out/boundary.tsv w]
  puts $boundary "direction\tkind\tcheck\tslack_ns\tlaunch_pin\tcapture_pin\tlaunch_ns\tcapture_ns"
  set launches [dict create]
  foreach pin [all_registers -clock_pins] {
    dict lappend launches [owner [get_full_name $pin]] $pin
  }
  foreach partition $partitions {
    set inputs [get_pins -filter "direction == input" $partition/*]
    set outputs [get_pins -filter "direction == output" $partition/*]
    foreach {from through} [list [dict get $launches $::env(TOP)] $inputs [dict get $launches $partition] $outputs] {
      foreach {check delay} {setup max hold min} {
        foreach end [find_timing_paths -from $from -through $through -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
          # Paths to output ports have no capture clock pin and are timed
          # against the port budgets instead.
          set capture [get_property $end endpoint_clock_pin]
          if {$capture eq ""} {
            continue
          }
          set start [get_property $end startpoint]
          set launch [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"] 0]
          set launch_owner [owner [get_full_name $start]]
          set capture_owner [owner [get_full_name $capture]]
          if {$launch_owner eq $::env(TOP) && $capture_owner ne $::env(TOP)} {
            set direction north
          } elseif {$launch_owner ne $::env(TOP) && $capture_owner eq $::env(TOP)} {
            set direction south
          } else {
            set direction across
          }
          set kind [expr {[get_property [get_cells -of_objects $capture] is_clock_gate] ? "gate" : "register"}]
          puts $boundary [join [list $direction $kind $check \
            [format %.4f [get_property $end slack]] [get_full_name $launch] [get_full_name $capture] \
            [format %.4f [middle $launch]] [format %.4f [middle $capture]]] "\t"]
        }
      }
    }
  }
  close $boundary
}

figure complete 1
close $figures
