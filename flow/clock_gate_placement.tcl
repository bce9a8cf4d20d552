# Clock gates at their registers

# The placer weighs a gate's one enable net as much as its fanout net, which
# it spreads thin, so some gates stood hundreds of um from their registers.
# Each gate further than the given distance from its registers' centroid is
# moved there, before the tree is built below it.
proc place_clock_gates {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$distance * $dbu}]
  set moved 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    incr gates
    set box [$inst getBBox]
    set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > $limit} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "clock gates: $moved of $gates moved to their registers' centroid"
}
