# Functional change of a routed level, mapped onto its spare cells
#
# The change is given per register, as the rules of the ECO's settings file:
#   target   INSTANCE PIN      the data pin whose logic changes
#   constant REGISTER VALUE    the register reads as VALUE inside the target's own logic
#   and      REGISTER INSTANCE PIN
#                              the register reads as itself and the net on INSTANCE/PIN
# Rules act only on gates whose every load lies in the target's logic, so no
# other register's function changes. The proof against the new synthesis
# decides whether the result is the intended function.

proc eco_block {} {
  ord::get_db_block
}

proc eco_um {value} {
  expr {$value / double([[eco_block] getDbUnitsPerMicron])}
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {inst_a inst_b} {
  lassign [eco_center $inst_a] xa ya
  lassign [eco_center $inst_b] xb yb
  eco_um [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc eco_is_output {iterm} {
  expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[eco_is_output $iterm]} {
      return $iterm
    }
  }
  return ""
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![eco_is_output $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_find_pin {inst_name pin} {
  set inst [[eco_block] findInst $inst_name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# flops and latches, not the delay cells that share the latches' prefix
proc eco_is_register {inst} {
  regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]
}

proc eco_is_gate {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isFiller] && ![eco_is_register $inst]
        && ![string match sg13g2_tie* [$master getName]] && ![string match sg13g2_*lgcp* [$master getName]]}
}

# buffer or inverter: its one input and whether it inverts
proc eco_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
    return [list [$inst findITerm A] [expr {$kind eq "inv"}]]
  }
  return ""
}

# Register and polarity behind a net, through buffers and inverters
proc eco_source {net} {
  set parity 0
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[eco_is_register $inst]} {
      return [list [$inst getName] $parity]
    }
    set repeater [eco_repeater $inst]
    if {$repeater eq ""} {
      return ""
    }
    lassign $repeater input inverts
    set parity [expr {$parity ^ $inverts}]
    set net [$input getNet]
  }
}

# Gates of the target pin's logic whose every load is in that logic. The
# whole logic stays in ::eco_cone.
proc eco_private_cone {target} {
  set cone [dict create]
  set ::eco_cone [dict create]
  set stack [list [$target getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [eco_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![eco_is_gate $inst] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    dict set ::eco_cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {![eco_is_output $iterm] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""
          && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend stack [$iterm getNet]
      }
    }
  }

  set target_name [eco_pin_name $target]
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      set output [eco_output $inst]
      foreach load [eco_loads [$output getNet]] {
        set load_inst [[$load getInst] getName]
        if {[eco_pin_name $load] ne $target_name && ![dict exists $cone $load_inst]} {
          dict unset cone $name
          set changed 1
          break
        }
      }
    }
  }
  return $cone
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[eco_is_output $iterm]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# Inputs of the private logic that a register of the rules reaches
proc eco_entries {cone registers} {
  set entries {}
  dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
      if {[eco_is_output $iterm] || [$iterm getNet] in {NULL ""}} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set source [eco_source $net]
      if {$source ne "" && [lindex $source 0] in $registers} {
        lappend entries [list $iterm {*}$source]
      }
    }
  }
  return $entries
}

# Spares: islands named spare_ISLAND_KIND, each with its own tie cells
set ::eco_used {}

proc eco_spare {kind near} {
  set best ""
  set best_distance 1e30
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\\d+)_$kind\$" $name] || $name in $::eco_used} {
      continue
    }
    set distance [eco_distance $inst $near]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare $kind left"
  }
  lappend ::eco_used [$best getName]
  return $best
}

proc eco_island_tie {spare value} {
  regexp {^spare_(\d+)_} [$spare getName] -> island
  set tie [[eco_block] findInst [format "spare_%s_%s" $island [expr {$value ? "tiehi" : "tielo"}]]]
  [eco_output $tie] getNet
}

# Tie of the wanted value nearest to a pin, with room under the fanout limit.
# The logic's own ties come first, so that the islands' tie nets keep holding
# only their island's spares.
proc eco_tie {value near} {
  set kind [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  foreach wanted {logic spare} {
    set best ""
    set best_distance 1e30
    foreach inst [[eco_block] getInsts] {
      if {[[$inst getMaster] getName] ne $kind} {
        continue
      }
      set spare [string match spare_* [$inst getName]]
      if {$spare != ($wanted eq "spare")} {
        continue
      }
      if {[llength [eco_loads [[eco_output $inst] getNet]]] >= $::env(ECO_TIE_FANOUT)} {
        continue
      }
      set distance [eco_distance $inst $near]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne "" && ($wanted eq "spare" || $best_distance <= $::env(ECO_TIE_REACH))} {
      return [[eco_output $best] getNet]
    }
  }
  error "eco: no $kind with room for another load"
}

# Edits, each recorded with the nets that it touches
set ::eco_touched {}
set ::eco_log {}

# Spare cells and their tie nets are dont_touch so that repairs leave them
# alone. The ECO lifts that on what it takes, and on nothing else.
proc eco_release {object name} {
  if {[$object isDoNotTouch]} {
    if {![string match spare_* $name]} {
      error "eco: $name is dont_touch"
    }
    $object setDoNotTouch 0
  }
}

proc eco_move {iterm net} {
  eco_release [$iterm getInst] [[$iterm getInst] getName]
  eco_release $net [$net getName]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    eco_release $old [$old getName]
    lappend ::eco_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched [$net getName]
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [eco_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc eco_record {args} {
  lappend ::eco_log [join $args " "]
  puts "eco: [join $args { }]"
}

# The pin reads the register as a constant.
proc eco_apply_constant {entry value} {
  lassign $entry iterm register parity
  set tie [eco_tie [expr {$value ^ $parity}] [$iterm getInst]]
  set tie_cell [[eco_driver $tie] getInst]
  if {[string match spare_* [$tie_cell getName]] && [$tie_cell getName] ni $::eco_used} {
    lappend ::eco_used [$tie_cell getName]
  }
  eco_record constant [eco_pin_name $iterm] [$tie getName] \
    [format "%.1f um" [eco_distance [$iterm getInst] [eco_driver_inst $tie]]]
  eco_move $iterm $tie
}

proc eco_driver_inst {net} {
  [eco_driver $net] getInst
}


# The pin reads the register ANDed with a qualifier net. An inverted copy of
# the register becomes a NAND of the register and the qualifier where a spare
# NAND is nearer than a spare multiplexer; otherwise a multiplexer selects the
# register's copy when the qualifier is high and the tie of the AND's zero.
proc eco_apply_and {entry qualifier index} {
  lassign $entry iterm register parity
  set gate [$iterm getInst]
  set copy [$iterm getNet]
  set output [eco_new_net [format "eco_%s_%d" [string map {. _ $ _ [ _ ] _} $register] $index]]

  set driver [eco_driver_inst $copy]
  set repeater [eco_repeater $driver]
  set use_nand 0
  if {$parity && $repeater ne "" && [lindex $repeater 1]} {
    set nand [eco_spare nand2 $gate]
    set mux_distance 1e30
    foreach inst [[eco_block] getInsts] {
      if {[regexp {^spare_\d+_mux2$} [$inst getName]] && [$inst getName] ni $::eco_used} {
        set mux_distance [expr {min($mux_distance, [eco_distance $inst $gate])}]
      }
    }
    if {[eco_distance $nand $gate] <= $mux_distance} {
      set use_nand 1
    } else {
      set ::eco_used [lsearch -all -inline -not -exact $::eco_used [$nand getName]]
    }
  }

  if {$use_nand} {
    set positive [[lindex $repeater 0] getNet]
    eco_move [$nand findITerm A] $positive
    eco_move [$nand findITerm B] $qualifier
    eco_move [$nand findITerm Y] $output
    set spare $nand
  } else {
    set mux [eco_spare mux2 $gate]
    eco_move [$mux findITerm A0] [eco_island_tie $mux $parity]
    eco_move [$mux findITerm A1] $copy
    eco_move [$mux findITerm S] $qualifier
    eco_move [$mux findITerm X] $output
    set spare $mux
  }
  eco_move $iterm $output
  eco_record and [eco_pin_name $iterm] $register [$qualifier getName] [$spare getName] \
    [format "%.1f um" [eco_distance $spare $gate]]
}

proc eco_map {rules_file} {
  set channel [open $rules_file]
  set rules {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend rules $line
  }
  close $channel

  set targets [lsearch -all -inline -index 0 $rules target]
  if {[llength $targets] != 1} {
    error "eco: the rules must name one target"
  }
  lassign [lindex $targets 0] -> target_inst target_pin
  set target [eco_find_pin $target_inst $target_pin]
  set cone [eco_private_cone $target]
  puts "eco: $target_inst/$target_pin has [dict size $cone] gates of its own"

  set registers {}
  foreach rule $rules {
    if {[lindex $rule 0] in {constant and}} {
      lappend registers [lindex $rule 1]
    }
  }
  set entries [eco_entries $cone $registers]

  # A rule register that reaches the target through a logic gate with other
  # loads would keep its old function there, and the rules cannot express
  # that. Buffers and inverters are looked through.
  set shared [dict create]
  dict for {name inst} $::eco_cone {
    if {![dict exists $cone $name] && [eco_repeater $inst] eq ""} {
      dict set shared $name $inst
    }
  }
  foreach entry [eco_entries $shared $registers] {
    error "eco: [lindex $entry 1] reaches the target through [eco_pin_name [lindex $entry 0]], a gate with loads outside it"
  }

  # The multiplexers leave their island's ties, which makes room there for
  # the constants, so the ANDs go first.
  set index 0
  foreach rule [concat [lsearch -all -inline -index 0 $rules and] [lsearch -all -inline -index 0 $rules constant]] {
    set kind [lindex $rule 0]
    set register [lindex $rule 1]
    set found [lsearch -all -inline -index 1 $entries $register]
    if {[llength $found] == 0} {
      error "eco: $register does not reach the logic of $target_inst/$target_pin"
    }
    foreach entry $found {
      switch $kind {
        constant { eco_apply_constant $entry [lindex $rule 2] }
        and {
          set qualifier [[eco_find_pin [lindex $rule 2] [lindex $rule 3]] getNet]
          eco_apply_and $entry $qualifier [incr index]
        }
        default { error "eco: unknown rule $kind" }
      }
    }
  }
  set ::eco_touched [lsort -unique $::eco_touched]
  return $::eco_touched
}
