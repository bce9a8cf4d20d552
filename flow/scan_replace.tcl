# Swap plain flops for their scan twins. Until the chains are stitched by
# location, each scan input takes the flop's own output, so that a capture in
# shift mode only holds the flop.
source $::env(FLOW_DIR)/scan_rules.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set excluded [scan_flop_excluded_names]
set twins [dict create]
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  dict set twins $plain [[ord::get_db] findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain] || [lsearch -exact $excluded [$inst getName]] >= 0} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [dict get $twins $plain] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set hold [[$scan_inst findITerm Q] getNet]
  if {$hold eq "NULL"} {
    set hold [[$scan_inst findITerm D] getNet]
  }
  [$scan_inst findITerm SCD] connect $hold
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $excluded] kept out of the chains: $excluded"
