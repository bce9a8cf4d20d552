# Flops that never join a scan chain. A reset synchronizer must hold its value
# while scan_en falls, or scanned data could reset the block, so every flop of a
# cqm_reset_sync instance stays out. The first stage of a cqm_sync takes an
# asynchronous input and stays out too. It is the flop of the instance whose
# output feeds another flop of the same instance.

proc scan_flop_excluded_names {} {
  set block [ord::get_db_block]
  set excluded {}
  set channel [open $::env(SYNCHRONIZERS)]
  set entries [split [string trim [read $channel]] "\n"]
  close $channel
  foreach entry $entries {
    if {[llength $entry] != 2} {
      continue
    }
    lassign $entry module instance
    set flops {}
    foreach inst [$block getInsts] {
      if {[string first "$instance." [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
        lappend flops $inst
      }
    }
    if {[llength $flops] == 0} {
      error "synchronizer $instance has no flops in the netlist"
    }
    foreach flop $flops {
      if {$module eq "cqm_reset_sync"} {
        lappend excluded [$flop getName]
        continue
      }
      set feeds_own_stage 0
      set output [$flop findITerm Q]
      set net [$output getNet]
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[[$load getMTerm] getName] eq "D" && [lsearch -exact $flops [$load getInst]] >= 0} {
            set feeds_own_stage 1
          }
        }
      }
      if {$feeds_own_stage} {
        lappend excluded [$flop getName]
      }
    }
  }
  return $excluded
}
