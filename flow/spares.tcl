# Spare cell islands for metal-only fixes

# kind and master of each cell of an island
proc spare_mix {} {
  lmap pair $::env(SPARE_MIX) { split $pair : }
}

proc spare_instances {{kind *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*_$kind" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Islands go where the globally placed logic is, as many as it takes to bring
# every logic cell within SPARE_RADIUS of one, and at most SPARE_ISLANDS.
# Each input is tied by the island's own tie cells and each output is left
# open. A spare flop hangs on the clock, so that the tree balances it like
# any other register and a fix that takes it needs no new clock wire.
proc insert_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # layout as the site search reads it
  set layout $::env(STAGE_DIR)/spare_layout.txt
  set channel [open $layout w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      puts $channel [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      continue
    }
    if {[$master isFiller] || [$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]] \
      || [string match sg13g2_antenna* [$master getName]]} {
      continue
    }
    puts $channel [format "cell %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    puts $channel [format "row %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    puts $channel [format "blockage %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $channel

  set masters {}
  set width 0.0
  foreach pair [spare_mix] {
    lassign $pair kind name
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    dict set masters $kind $master
    set width [expr {$width + [$master getWidth] / double($dbu)}]
  }

  set sites [exec $::env(PYTHON) $::env(FLOW_DIR)/spare_sites.py --layout $layout \
    --radius [expr {$::env(SPARE_RADIUS) - $::env(SPARE_PLAN_MARGIN)}] \
    --inner-radius [expr {$::env(SPARE_RADIUS) - 2 * $::env(SPARE_PLAN_MARGIN)}] --grid $::env(SPARE_GRID) \
    --macro-space $::env(SPARE_MACRO_SPACE) --half-width [expr {$width / 4.0 + 21.0}] --spacing 60 \
    --box=[format %.2f:-4:%.2f:8 [expr {-$width / 4.0}] [expr {$width / 4.0 + 6.0}]] \
    --keep-out $::env(SPARE_KEEP_OUT) --exempt $::env(SPARE_EXEMPT_AREAS) {*}[spare_left_out] --islands $::env(SPARE_ISLANDS)]

  set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
  set rows [$block getRows]
  set island 0
  foreach line [split $sites \n] {
    lassign $line word x y total unreached
    if {$word eq "cover"} {
      puts "spares: islands reach $x of $total logic cells within [expr {$::env(SPARE_RADIUS) - $::env(SPARE_PLAN_MARGIN)}] um\
        and $y within [expr {$::env(SPARE_RADIUS) - 2 * $::env(SPARE_PLAN_MARGIN)}] um, and $unreached beyond their bound"
      continue
    }
    if {$word ne "island"} {
      error "spares: unparsed line '$line' from the site search"
    }

    # Two rows of cells on the site grid about the site, locked until the
    # final stage. Left to the legalizer, islands in crowded places moved up
    # to 60 um, and the clock tree stage's repairs moved spares up to 117 um.
    set cells [dict create]
    set left [expr {round($x * $dbu - $width * $dbu / 4.0)}]
    set lower [spare_row $rows [expr {round($y * $dbu)}] $left [expr {$left + round($width * $dbu / 2.0) + 20 * $dbu}]]
    if {$lower eq ""} {
      error "spares: no row spans island $island at ($x, $y)"
    }
    set upper [spare_row $rows [[$lower getBBox] yMax] $left [expr {$left + round($width * $dbu / 2.0) + 20 * $dbu}]]
    if {$upper eq ""} {
      set upper [spare_row $rows [expr {[[$lower getBBox] yMin] - 1}] $left [expr {$left + round($width * $dbu / 2.0) + 20 * $dbu}]]
    }
    if {$upper eq ""} {
      error "spares: island $island at ($x, $y) has a single row"
    }
    set row $lower
    set along 0
    foreach kind [dict keys $masters] {
      set master [dict get $masters $kind]
      set inst [odb::dbInst_create $block $master "spare_${island}_${kind}"]
      if {$along > $width * $dbu / 2.0} {
        set along 0
        set row $upper
      }
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set column [expr {$origin + (($left - $origin) / $site) * $site + $along}]
      $inst setOrient [$row getOrient]
      $inst setLocation $column [[$row getBBox] yMin]
      $inst setPlacementStatus LOCKED
      incr along [expr {(([$master getWidth] + $site - 1) / $site) * $site}]
      dict set cells $kind $inst
    }

    # ties, clock and open outputs
    set low [odb::dbNet_create $block "spare_${island}_low"]
    set high [odb::dbNet_create $block "spare_${island}_high"]
    [[dict get $cells tielo] findITerm L_LO] connect $low
    [[dict get $cells tiehi] findITerm L_HI] connect $high
    foreach {kind pin net} $::env(SPARE_TIES) {
      set iterm [[dict get $cells $kind] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "spares: [dict get $masters $kind] has no pin $pin"
      }
      if {$net eq "clock"} {
        $iterm connect $clock_net
      } else {
        $iterm connect [set $net]
      }
    }
    foreach inst [dict values $cells] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          error "spares: [$inst getName]/[[$iterm getMTerm] getName] is not tied"
        }
      }
    }
    incr island
  }
  if {$island == 0} {
    error "spares: no island was placed"
  }
  protect_spares
  puts "spares: $island islands of [dict size $masters] cells"
}

# cells of the left-out areas may lie as far as SPARE_LEFT_OUT_RADIUS
proc spare_left_out {} {
  if {$::env(SPARE_LEFT_OUT_AREAS) eq ""} {
    return {}
  }
  list --left-out $::env(SPARE_LEFT_OUT_AREAS) \
    --left-out-radius [expr {$::env(SPARE_LEFT_OUT_RADIUS) - $::env(SPARE_PLAN_MARGIN)}]
}

# the row that holds height y and spans x0 to x1, in database units
proc spare_row {rows y x0 x1} {
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc release_spares {} {
  foreach inst [spare_instances] {
    $inst setPlacementStatus PLACED
  }
}

# Repairs leave spares and their tie nets alone. A spare flop stays free
# until the tree is built, because the tree builder stops at a register that
# it may not touch.
proc protect_spares {{flops 0}} {
  set count 0
  foreach inst [spare_instances] {
    if {[[$inst getMaster] isSequential] && !$flops} {
      continue
    }
    $inst setDoNotTouch 1
    incr count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
  puts "spares: $count spare cells kept from the repairs"
}
