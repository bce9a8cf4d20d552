# Metal fill as the timing sees it

# Nets that the metal fill keeps further from (flow/fill.py): every clock
# net, and every net whose worst setup slack at either corner is under
# FILL_GUARD_SLACK. A path under that slack has all of its nets in the list.
proc write_fill_guard_nets {listing limit {feedthroughs {}}} {
  set found {}
  foreach net [sta::find_all_clk_nets] {
    dict set found [get_full_name $net] clock
  }

  # Feedthroughs that the session leaves untimed are guarded whole.
  foreach pair $feedthroughs {
    lassign [split $pair :] from to
    set ahead {}
    foreach pin [get_fanout -from [get_ports $from] -flat] {
      dict set ahead [get_full_name $pin] 1
    }
    foreach pin [get_fanin -to [get_ports $to] -flat] {
      if {![dict exists $ahead [get_full_name $pin]]} {
        continue
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set found [get_full_name $net] feedthrough
      }
    }
  }
  set slack_nets 0
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[dict exists $found $name]} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      lappend drivers [sta::get_port_pin_error port $port]
    }
    set worst ""
    foreach driver $drivers {
      foreach vertex [$driver vertices] {
        set worst_path [sta::vertex_worst_slack_path $vertex max]
        if {$worst_path eq "NULL" || $worst_path eq ""} {
          continue
        }
        set slack [sta::time_sta_ui [$worst_path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst ne "" && $worst < $limit} {
      dict set found $name [format %.3f $worst]
      incr slack_nets
    }
  }
  set channel [open $listing w]
  puts $channel "# Written by flow/fill_nets.tcl: clock nets, feedthroughs, and nets under $limit ns of setup slack"
  dict for {name why} $found {
    puts $channel "$name $why"
  }
  close $channel
  set clocks [llength [lsearch -all -exact [dict values $found] clock]]
  set through [llength [lsearch -all -exact [dict values $found] feedthrough]]
  puts "fill: $clocks clock nets, $through feedthrough nets and $slack_nets nets under $limit ns kept further from the metal fill"
}

# The GDS fill drawn into the database as one grounded net, so that
# extraction counts its coupling in full. Before the database is written the
# net goes again, since the fill is drawn anew from the routed layout. Layers
# named in skip are left out.
proc draw_fill_net {listing {skip {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set fill_net [odb::dbNet_create $block FILL]
  $fill_net setSpecial
  $fill_net setSigType GROUND
  set fill_wire [odb::dbSWire_create $fill_net ROUTED]
  set shapes 0
  set channel [open $listing]
  while {[gets $channel line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![string match *Metal* $name] || $name in $skip} {
      continue
    }
    odb::dbSBox_create $fill_wire [$tech findLayer $name] $x1 $y1 $x2 $y2 STRIPE
    incr shapes
  }
  close $channel
  if {$shapes == 0} {
    error "no metal fill in $listing"
  }
  puts "fill: $shapes metal fill shapes on net FILL"
}

proc remove_fill_net {} {
  set net [[ord::get_db_block] findNet FILL]
  if {$net eq "NULL"} {
    error "no fill net to remove"
  }
  odb::dbNet_destroy $net
}
