# Picture of an ECO: the nets that it routed and the spare islands, over the
# cells of the routed level. Selection needs the GUI, which runs offscreen.
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# the ECO's nets, and the box of the cells that they join
set left {}
set bottom {}
set channel [open $::env(ECO_REPORT)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] ne "net"} {
    continue
  }
  set net [$block findNet [lindex $line 1]]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend left [$box xMin] [$box xMax]
    lappend bottom [$box yMin] [$box yMax]
  }
  select -type Net -name [$net getName] -highlight 3
}
close $channel

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    select -type Inst -name [$inst getName] -highlight 1
  }
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set margin 15.0
set area [list [expr {[tcl::mathfunc::min {*}$left] / $dbu - $margin}] [expr {[tcl::mathfunc::min {*}$bottom] / $dbu - $margin}] \
  [expr {[tcl::mathfunc::max {*}$left] / $dbu + $margin}] [expr {[tcl::mathfunc::max {*}$bottom] / $dbu + $margin}]]
set options {}
foreach kind {Signal Clock Power Ground} {
  lappend options -display_option [list "Nets/$kind" false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -area $area -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
exit
