# Level settings into the environment; values given by make win
set channel [open $::env(SETTINGS)]
foreach line [split [read $channel] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {[regexp {^([A-Z_0-9]+)\s*[:?]?=\s*(.*)$} $line -> name value] && ![info exists ::env($name)]} {
    set ::env($name) [string trim $value]
  }
}
close $channel
