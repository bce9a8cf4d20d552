# Hold margin of the SRAMs

# Hold into the SRAMs is repaired with a wider margin than elsewhere. The
# margin rides on the hold uncertainty of their clock pins, so that one repair
# pass serves every endpoint.
proc widen_sram_hold {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {[llength $pins] > 0} {
    set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $pins
  }
}
