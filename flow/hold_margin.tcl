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

# Hold at the registers that the named input ports reach is repaired with the
# same wider margin. Flat timing counts these ports from the mean clock
# arrival of the top and its four partitions together, which at the fast
# corner comes about 0.05 ns earlier than the top's own mean, so hold read
# that much less there than at the top alone.
proc widen_input_hold {patterns} {
  if {[llength $patterns] == 0} {
    return
  }
  set clock_pins {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    foreach inst [get_fanout -from $ports -endpoints_only -only_cells] {
      set name [get_full_name $inst]
      if {$name eq ""} {
        continue
      }
      set clock_pin [get_pins -quiet "$name/CLK"]
      if {[llength $clock_pin] > 0} {
        lappend clock_pins {*}$clock_pin
      }
    }
  }
  if {[llength $clock_pins] == 0} {
    fail_stage "input hold: no register behind $patterns"
  }
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) [lsort -unique $clock_pins]
  puts "hold: [llength [lsort -unique $clock_pins]] registers behind $patterns keep the SRAMs' hold margin"
}
