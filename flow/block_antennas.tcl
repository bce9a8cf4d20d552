# Antenna diodes at the pins of hardened partitions

# The abstract of a partition carries no antenna values, so the router cannot
# see the gates behind its inputs. Nets between two partitions get no diode:
# the driving partition's diffusion joins them on the pin layer itself, and the
# channels hold no rows.
proc protect_block_pins {diode_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend partitions $inst
    }
  }
  set count 0
  foreach partition $partitions {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        set from_cell 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] ne "BLOCK"} {
            set from_cell 1
          }
        }
        if {$from_cell || [llength [$net getBTerms]] > 0} {
          lappend targets [$iterm getBBox]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
            lappend targets [[$load getInst] getBBox]
          }
        }
      }
      foreach box $targets {
        set diode [odb::dbInst_create $block $master "antenna_[$partition getName]_$count"]
        [$diode findITerm A] connect $net
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        incr count
      }
    }
  }
  puts "antenna: $count diodes beside partition pins and the gates they drive"
  return $count
}
