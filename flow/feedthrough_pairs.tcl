# Inverter pairs taken out of late feedthroughs on the routed partition

# Two inverters in a row on a feedthrough, both of whose nets are short and
# drive one load, split no wire: they only add their own delay, which the
# 0.8 ns budget has no room for, and the repairs take out buffers, not
# inverter pairs. The pairs on each feedthrough whose slack is under the
# margin are listed here, for remove_inverter_pairs.
proc find_feedthrough_inverter_pairs {pairs margin max_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach pair $pairs {
    foreach port [get_ports [lindex [split $pair :] 1]] {
      set ends [find_timing_paths -path_delay max -to $port -sort_by_slack]
      if {[llength $ends] == 0 || [sta::time_sta_ui [[lindex $ends 0] slack]] >= $margin} {
        continue
      }
      # the path's pins run from its end back to its start
      set insts {}
      foreach pin [lreverse [[[lindex $ends 0] path] pins]] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL"} {
          lappend insts $inst
        }
      }
      for {set at 0} {$at + 1 < [llength $insts]} {incr at} {
        set first [lindex $insts $at]
        set second [lindex $insts [expr {$at + 1}]]
        if {![string match sg13g2_inv_* [[$first getMaster] getName]] || ![string match sg13g2_inv_* [[$second getMaster] getName]] \
              || [$first isDoNotTouch] || [$second isDoNotTouch]} {
          continue
        }
        set short 1
        foreach net [list [[$first findITerm Y] getNet] [[$second findITerm Y] getNet]] {
          set wire [$net getWire]
          if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 \
                || ($wire ne "NULL" && [$wire getLength] > $max_length * $dbu)} {
            set short 0
          }
        }
        if {$short && [lsearch -exact $found [list [$first getName] [$second getName]]] < 0} {
          lappend found [list [$first getName] [$second getName]]
          incr at
        }
      }
    }
  }
  return $found
}

# Each pair's input net takes the second inverter's load, and both inverters
# and their nets go. Returns the input nets, whose wires must be routed again.
proc remove_inverter_pairs {found} {
  set block [ord::get_db_block]
  set touched {}
  foreach names $found {
    lassign [lmap name $names {$block findInst $name}] first second
    set input [[$first findITerm A] getNet]
    set middle [[$first findITerm Y] getNet]
    set output [[$second findITerm Y] getNet]
    # the load is a port buffer, kept from the repairs, but not from this
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load ne $second} {
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
      }
    }
    odb::dbInst_destroy $first
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $output
    lappend touched [$input getName]
  }
  puts "feedthrough: [llength $found] inverter pairs taken out ([join [lmap names $found {join $names " and "}] {, }])"
  return $touched
}
