# Power grid: cell rails, straps to the supply pins, and grids over the macros
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYERS)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach strap $::env(PDN_CORE_STRAPS) {
  lassign [split $strap :] layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_boundary
}
foreach connect $::env(PDN_CORE_CONNECTS) {
  add_pdn_connect -grid core -layers [split $connect :]
}

# SRAMs: straps across their Metal4 supply pins
set sram_masters {}
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[string match RM_IHPSG13_* $master]} {
    lappend sram_masters $master
  } else {
    lappend block_masters $master
  }
}
if {[llength $sram_masters] > 0} {
  lassign [split $::env(PDN_SRAM_STRAP) :] layer width pitch offset
  define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_boundary
  add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
  foreach connect $::env(PDN_SRAM_CONNECTS) {
    add_pdn_connect -grid sram -layers [split $connect :]
  }
}

# hardened partitions: joined from above through their own supply pins
if {[llength $block_masters] > 0} {
  define_pdn_grid -name partitions -macro -cells [lsort -unique $block_masters] -voltage_domains CORE \
    -grid_over_boundary
  foreach connect $::env(PDN_BLOCK_CONNECTS) {
    add_pdn_connect -grid partitions -layers [split $connect :]
  }
}

pdngen

source $::env(FLOW_DIR)/checks.tcl
check_supplies 1

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
