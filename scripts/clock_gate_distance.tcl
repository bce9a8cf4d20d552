# Distance of each clock gate from the centroid of the registers that it clocks

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DEF)
set block [ord::get_db_block]

# registers below a gate, through the tree's buffers and inverters
proc clock_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {sg13g2_(buf|inv)_} $master]} {
      if {$depth > 16} {
        error "clock gate distance: the tree below [$net getName] is deeper than 16 repeaters"
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers [clock_sinks $net 0]
  set count [llength $registers]
  if {$count == 0} {
    error "clock gate distance: [$inst getName] clocks no register"
  }
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [$register getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {double($sum_x) / $count}]
  set center_y [expr {double($sum_y) / $count}]
  set spread 0.0
  foreach register $registers {
    lassign [$register getLocation] x y
    set spread [expr {$spread + abs($x - $center_x) + abs($y - $center_y)}]
  }
  lassign [$inst getLocation] x y
  set offset [expr {(abs($x - $center_x) + abs($y - $center_y)) / $dbu}]
  lappend rows [list [$inst getName] $count $offset [expr {$spread / $count / $dbu}]]
}
if {[llength $rows] == 0} {
  error "clock gate distance: no clock gate in $::env(LEVEL_DEF)"
}

set rows [lsort -real -index 2 -decreasing $rows]
set offsets [lsort -real [lmap row $rows {lindex $row 2}]]
puts [format "%s: %d clock gates, distance to their registers' centroid: median %.1f um, 90th percentile %.1f um, worst %.1f um" \
  $::env(LEVEL_DEF) [llength $rows] [lindex $offsets [expr {[llength $offsets] / 2}]] \
  [lindex $offsets [expr {int(0.9 * [llength $offsets])}]] [lindex $offsets end]]
foreach row [lrange $rows 0 4] {
  puts [format "  %-52s %4d registers, %6.1f um from their centroid, which they lie %6.1f um from on average" {*}$row]
}
