# Checks that stop a stage: constraints, SRAM placement, supplies

proc fail_stage {message} {
  puts "FLOW-CHECK FAIL: $message"
  exit 1
}

proc check_constraints {} {
  if {[llength $::sdc_unmatched] > 0} {
    foreach query $::sdc_unmatched {
      puts "unmatched: $query"
    }
    fail_stage "[llength $::sdc_unmatched] SDC queries match nothing"
  }
  set report $::env(STAGE_DIR)/unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints > $report
  set allowed {}
  if {[info exists ::env(UNCONSTRAINED_ALLOWED)]} {
    set allowed [regexp -all -inline {\S+} $::env(UNCONSTRAINED_ALLOWED)]
  }
  set channel [open $report]
  set endpoints {}
  foreach {line endpoint} [regexp -all -inline {(?n)^\s+(\S+)$} [read $channel]] {
    lappend endpoints $endpoint
  }
  close $channel
  set failing {}
  set excused 0
  foreach endpoint [lsort -unique $endpoints] {
    set match 0
    foreach pattern $allowed {
      if {[string match $pattern $endpoint]} {
        set match 1
      }
    }
    if {$match} {
      incr excused
    } else {
      lappend failing $endpoint
    }
  }
  if {[llength $failing] > 0} {
    fail_stage "[llength $failing] unconstrained endpoints ([lrange $failing 0 9]), see $report"
  }
  if {$excused > 0} {
    puts "unconstrained endpoints allowed by UNCONSTRAINED_ALLOWED: $excused"
  }
  puts "FLOW-CHECK pass: constraints (every SDC query matched, no unconstrained endpoint)"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      fail_stage "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail_stage "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail_stage "macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail_stage "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "FLOW-CHECK pass: [expr {[llength $boxes] / 5}] macros inside the core, on grid, without overlap"
}

# Before legal placement the cells sit off the rails, so the grid alone is checked.
proc check_supplies {{grid_only 0}} {
  set block [ord::get_db_block]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    fail_stage "$open_pins supply pins are unconnected"
  }
  set options {}
  if {$grid_only} {
    set options -floorplanning
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options -error_file $::env(STAGE_DIR)/grid_$net.rpt} message]} {
      fail_stage "power grid of $net: $message"
    }
  }
  puts "FLOW-CHECK pass: every supply pin connected, VDD and VSS grids whole"
}

# Free area is that of the rows, which are cut round the SRAMs and their halos,
# less hard placement blockages.
proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" && ![$master isFiller]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + double([$box dx]) * [$box dy]}]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set other [$blockage getBBox]
      set width [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
      set height [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
      if {$width > 0 && $height > 0} {
        set free [expr {$free - double($width) * $height}]
      }
    }
  }
  set area_unit [expr {double($dbu) * $dbu}]
  puts [format "utilization: %.1f%% (cells %.0f um2 over %.0f um2 of free rows)" \
    [expr {100.0 * $cell_area / $free}] [expr {$cell_area / $area_unit}] [expr {$free / $area_unit}]]
}

# Single-input cells (buffers, inverters, delay cells) that a net tree passes
proc is_repeater {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1 && ![[$inst getMaster] isSequential]}
}

proc is_clock_gate {inst} {
  expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A port of many loads must reach them through a tree of buffers that keeps
# every net of it within the fanout limit.
proc check_fanout_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $net]
  set buffers 0
  set worst 0
  set leaves 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [net_loads $net]
    set worst [expr {max($worst, [llength $loads])}]
    foreach load $loads {
      set inst [$load getInst]
      if {[is_repeater $inst]} {
        incr buffers
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      } else {
        incr leaves
      }
    }
  }
  if {$worst > $::env(MAX_FANOUT)} {
    fail_stage "$port reaches a net of $worst loads, over the limit of $::env(MAX_FANOUT)"
  }
  puts "FLOW-CHECK pass: $port reaches $leaves pins through $buffers buffers, at most $worst loads a net"
}

# Every register and SRAM clock pin hangs below at least one buffer of a tree,
# and no clock net has more loads than the fanout limit.
proc clock_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend roots [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  if {[llength $roots] == 0} {
    fail_stage "no clock has a port as its source"
  }
  return $roots
}

proc check_clock_trees {} {
  set bare 0
  set crowded 0
  set buffers 0
  set sinks 0
  set nets [lmap net [clock_roots] { list $net 0 }]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    set loads [net_loads $net]
    if {[llength $loads] > $::env(MAX_FANOUT)} {
      puts "clock net [$net getName] has [llength $loads] loads"
      incr crowded
    }
    foreach load $loads {
      set inst [$load getInst]
      if {[is_repeater $inst]} {
        incr buffers
        set next [expr {$depth + 1}]
      } elseif {![is_clock_gate $inst] && ([[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK")} {
        incr sinks
        if {$depth == 0} {
          puts "clock pin [$inst getName]/[[$load getMTerm] getName] has no buffer above it"
          incr bare
        }
        continue
      } else {
        set next 0
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [list [$iterm getNet] $next]
        }
      }
    }
  }
  if {$bare > 0 || $crowded > 0} {
    fail_stage "clock trees: $bare clock pins without a buffer above them, $crowded nets over $::env(MAX_FANOUT) loads"
  }
  puts "FLOW-CHECK pass: clock trees reach $sinks clock pins through $buffers buffers"
}

# The tree builder can leave a clock of a few registers as a bare net, at a
# port or behind a clock gate. One buffer on such a net gives it a tree.
proc give_small_clocks_a_tree {} {
  set added 0
  set nets [lmap net [clock_roots] { list $net 0 }]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    set bare 0
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[is_repeater $inst]} {
        set next [expr {$depth + 1}]
      } elseif {![is_clock_gate $inst] && ([[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK")} {
        if {$depth == 0} {
          set bare 1
        }
        continue
      } else {
        set next 0
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [list [$iterm getNet] $next]
        }
      }
    }
    if {$bare} {
      set name [string map {[ _ ] _ . _} [$net getName]]
      insert_buffer -net [$net getName] -buffer_cell $::env(SMALL_CLOCK_BUFFER) \
        -buffer_name small_clock_${name} -net_name small_clock_${name}
      incr added
    }
  }
  puts "clock: $added bare clock nets given a buffer"
}

# The router's own markers, antenna violations and wiring faults of a routed level
proc check_routing {} {
  set markers [tool_router_markers $::env(STAGE_DIR)/drc.rpt]
  set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
  set faults [tool_wiring_faults]
  if {$markers < 0 || $faults < 0} {
    fail_stage "the router's rule check or the wiring check gave no count"
  }
  puts "route: $markers router markers, $antennas antenna violations, $faults wiring faults"
  return [expr {$markers + $antennas + $faults}]
}
