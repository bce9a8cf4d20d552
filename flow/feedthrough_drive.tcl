# Strong drive at partition feedthrough inputs

# A feedthrough's 0.8 ns budget runs from pin to pin, and a slow edge at its
# input pin slows the partition's input buffer too: a small driver at the end
# of a long top wire took u_port0's northbound bits to 0.848 ns. Each input
# that the patterns name therefore gets a buffer of its own just outside the
# partition's halo, facing the pin. The buffers are kept from the repairs,
# which took out two thirds of them as buffers that no failing path needed.
proc buffer_feedthrough_inputs {patterns buffer_cell halo} {
  if {[llength $patterns] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {round(($halo + 2.0) * $dbu)}]
  set count 0
  foreach pattern $patterns {
    set instance_name [lindex [split $pattern /] 0]
    set pin_pattern [join [lrange [split $pattern /] 1 end] /]
    set partition [$block findInst $instance_name]
    if {$partition eq "NULL"} {
      fail_stage "feedthrough inputs: no instance $instance_name"
    }
    set outline [$partition getBBox]
    set matched 0
    foreach iterm [$partition getITerms] {
      if {![string match $pin_pattern [[$iterm getMTerm] getName]] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr matched
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        fail_stage "feedthrough inputs: [$iterm getName] has no pin shape"
      }
      set distances [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
        [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
      set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      switch $side {
        0 { set x [expr {[$outline xMin] - $offset}] }
        1 { set x [expr {[$outline xMax] + $offset}] }
        2 { set y [expr {[$outline yMin] - $offset}] }
        3 { set y [expr {[$outline yMax] + $offset}] }
      }
      set pin [get_pins "$instance_name/[[$iterm getMTerm] getName]"]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name feed_drive -net_name feed_drive]
      set_dont_touch $buffer
      incr count
    }
    if {$matched == 0} {
      fail_stage "feedthrough inputs: $pattern matches no connected input"
    }
  }
  puts "feedthrough: $count partition inputs buffered with $buffer_cell"
}

# Inside the partition the port buffer of a feedthrough input drives up to
# 0.09 pF of wire to the repeaters across the corridor. The repairs keep port
# buffers as they are, and a buf_1 there took 0.49 ns of the 0.8 ns budget,
# so each one starts strong and is kept from the repairs.
proc size_feedthrough_port_buffers {pairs buffer_cell} {
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach pair $pairs {
    foreach port [get_ports [lindex [split $pair :] 0]] {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        $inst swapMaster $master
        $inst setDoNotTouch 1
        incr count
      }
    }
  }
  puts "timing: $count feedthrough port buffers are $buffer_cell"
}
