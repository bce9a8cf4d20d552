# Extracted parasitics for the timer

# The platform's wire values set the vias near 2 ohm for estimates, and the
# database keeps that. Extraction takes the technology LEF's own resistance of
# each cut layer again, as sign-off does (20 ohm on Via1 to Via4).
proc restore_cut_resistances {} {
  set channel [open $::env(TECH_LEF)]
  set lines [split [read $channel] "\n"]
  close $channel
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  foreach line $lines {
    set line [string trim [lindex [split $line "#"] 0]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
    }
  }
}

# The timer sees no extraction until it reads a SPEF. The rules are nominal,
# and sign-off times the slow corner with their capacitance times 1.12 and the
# fast one with 0.88, so each corner reads a copy scaled by its factor from
# CAP_SCALES (corner:factor), unless the nominal values are asked for.
proc read_extracted {stem {nominal 0}} {
  restore_cut_resistances
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  foreach entry $::env(CAP_SCALES) {
    lassign [split $entry :] corner factor
    set scales($corner) [expr {$nominal ? 1.0 : $factor}]
  }
  set corners $::env(TIMING_CORNERS)
  if {$corners eq ""} {
    set corners [list $::env(VIEW_CORNER)]
  }
  foreach corner $corners {
    if {![info exists scales($corner)]} {
      error "no capacitance scale for corner $corner in CAP_SCALES"
    }
    exec $::env(PYTHON) $::env(FLOW_DIR)/scale_spef.py $stem.spef ${stem}_$corner.spef $scales($corner)
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${stem}_$corner.spef
    } else {
      read_spef ${stem}_$corner.spef
    }
  }
  # a stage that read the port budgets moves the output delays that count
  # from a reference pin (timing_setup.tcl); a timing view's session has none
  if {[info procs match_reference_arrivals] ne ""} {
    match_reference_arrivals
  }
}
