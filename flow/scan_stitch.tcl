# Scan chains stitched by location after global placement
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/scan_rules.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters {}
foreach pair $::env(SCAN_FLOPS) {
  lappend scan_masters [lindex [split $pair :] 1]
}
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]

# The clock domain of a register is the port at the root of its clock pin,
# traced back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set pin [[$input getMTerm] getName]
      if {$pin in {CLK A}} {
        set next $input
      }
    }
    if {$next eq ""} {
      error "scan: clock of [[$iterm getInst] getName] passes [$inst getName] ([[$inst getMaster] getName])"
    }
    set iterm $next
  }
  error "scan: clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through horizontal bands, west to east in even bands and back in
# odd ones. An even band count brings the chain back to the west edge, where
# its scan ports are.
proc serpentine {flops} {
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set ys {}
  set xs {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x1 - $x0)) * max(1.0, double($y1 - $y0))}]
  set height [expr {sqrt(3.0 * $area / $count)}]
  set bands [expr {max(2, 2 * int(round(($y1 - $y0) / $height / 2.0)))}]
  set pitch [expr {max(1.0, double($y1 - $y0 + 1) / $bands)}]
  set keyed {}
  foreach flop $flops x $xs y $ys {
    set band [expr {min($bands - 1, int(($y - $y0) / $pitch))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A buffer at a scan port, placed at the pin for legalization to settle
proc port_buffer {name input output near} {
  set inst [odb::dbInst_create $::block $::port_buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set box [[lindex [$near getBPins] 0] getBBox]
  $inst setLocation [expr {max([[$::block getCoreArea] xMin], [$box xMin])}] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc distance {first second} {
  lassign [center $first] x0 y0
  lassign [center $second] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Where the serpentine jumps past an SRAM, a buffer beside the driving flop
# keeps the long scan wire off its functional output.
proc link_buffer {name input output near} {
  set inst [odb::dbInst_create $::block $::link_buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}
set link_buffer [[ord::get_db] findMaster $::env(SCAN_LINK_BUFFER)]

# The scan output is gated by scan_en, so that it stays 0 in functional
# operation, as the RTL ties it.
proc output_gate {name input output near} {
  lassign $::env(SCAN_OUT_GATE) master chain enable result
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm $chain] connect $input
  [$inst findITerm $enable] connect [[$::block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
  [$inst findITerm $result] connect $output
  set box [[lindex [$near getBPins] 0] getBBox]
  $inst setLocation [expr {max([[$::block getCoreArea] xMin], [$box xMin])}] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops by clock domain
set excluded [scan_flop_excluded_names]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[$inst getName] in $excluded} {
    error "scan: synchronizer flop [$inst getName] is a scan flop"
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

set chains_by_domain [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] domain
  dict lappend chains_by_domain $domain $chain
}
foreach domain [dict keys $domains] {
  if {![dict exists $chains_by_domain $domain]} {
    error "scan: [llength [dict get $domains $domain]] scan flops on clock '$domain', which has no chain"
  }
}

dict for {domain chains} $chains_by_domain {
  if {![dict exists $domains $domain]} {
    error "scan: the chains on $domain find no scan flops"
  }

  # equal shares of the domain's flops, cut by height
  set flops [dict get $domains $domain]
  set keyed [lmap flop $flops { list [lindex [center $flop] 1] $flop }]
  set flops [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set count [llength $chains]
  set total [llength $flops]
  set first 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [split [lindex $chains $index] :] _ scan_in scan_out
    set last [expr {($index + 1) * $total / $count - 1}]
    set order [serpentine [lrange $flops $first $last]]
    set first [expr {$last + 1}]

    set in_term [$block findBTerm $scan_in]
    set out_term [$block findBTerm $scan_out]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan: port $scan_in or $scan_out is missing"
    }
    set in_net [$in_term getNet]
    set out_net [$out_term getNet]

    # the RTL ties scan_out low until the chain is stitched
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if {[string match *tielo* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        error "scan: $scan_out is driven by [$inst getName]"
      }
    }

    set label [string map {[ _ ] {}} $scan_in]
    set head_net [odb::dbNet_create $block "${label}_head"]
    port_buffer "${label}_buffer" $in_net $head_net $in_term
    set previous $head_net
    set previous_flop ""
    set long_links 0
    foreach flop $order {
      set scan_input [$flop findITerm SCD]
      $scan_input disconnect
      if {$previous_flop ne "" && [distance $previous_flop $flop] > $::env(SCAN_LINK_BUFFER_DISTANCE) * $dbu} {
        set link [odb::dbNet_create $block "${label}_link_$long_links"]
        link_buffer "${label}_link_buffer_$long_links" $previous $link $previous_flop
        set previous $link
        incr long_links
      }
      $scan_input connect $previous
      set output [$flop findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
      }
      set previous [$output getNet]
      set previous_flop $flop
    }
    set out_label [string map {[ _ ] {}} $scan_out]
    set gated [odb::dbNet_create $block "${out_label}_gated"]
    output_gate "${out_label}_gate" $previous $gated $out_term
    port_buffer "${out_label}_buffer" $gated $out_net $out_term
    puts "scan: chain $scan_in -> $scan_out on $domain, [llength $order] flops, $long_links long links buffered"
  }
}

# Every scan input is stitched now, so none may still hold its own output.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] eq [[$inst findITerm Q] getNet]} {
      error "scan: [$inst getName] is in no chain"
    }
  }
}

global_connect
limit_layout_transition
estimate_parasitics -placement
repair_design
source $::env(FLOW_DIR)/checks.tcl
check_constraints
report_utilization

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_DIR)/netlist.v
