# Floorplan: outline, rows, SRAM rows, pins and the scan flop swap
source $::env(FLOW_DIR)/read_design.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source $::env(FLOW_DIR)/timing_setup.tcl

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site CoreSite
source $::env(FLOW_DIR)/tracks.tcl

# SRAM rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Each row is packed against the corridor, west to east in the order given.
# South SRAMs are mirrored so that their pin edge faces the logic band.
proc place_macro_row {patterns side} {
  set block [ord::get_db_block]
  set insts {}
  set total 0.0
  foreach pattern $patterns {
    set inst [find_macro $block $pattern]
    lappend insts $inst
    set total [expr {$total + [[$inst getMaster] getWidth] / double($::dbu) + $::env(MACRO_CHANNEL)}]
  }
  set x_end $::env(MACRO_ROW_END_X)
  set x [expr {floor(($x_end - $total + $::env(MACRO_CHANNEL)) / $::site_width) * $::site_width}]
  foreach inst $insts {
    set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
    if {$side eq "south"} {
      set y [expr {$::core_y0 + $::south_rows * $::row_height}]
      set orientation MX
    } else {
      set y [expr {$::core_y0 + floor(($::north_top - $height - $::core_y0) / $::row_height) * $::row_height}]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {ceil(($x + $width + $::env(MACRO_CHANNEL)) / $::site_width) * $::site_width}]
  }
}

# Rows left free under the south SRAMs, where the wires of south edge pins
# run to the gaps between them
set south_rows 0
if {[info exists ::env(MACRO_ROW_SOUTH_ROWS)]} {
  set south_rows $::env(MACRO_ROW_SOUTH_ROWS)
}
set north_top $core_y1
if {[info exists ::env(MACRO_ROW_NORTH_TOP)]} {
  set north_top $::env(MACRO_ROW_NORTH_TOP)
}
place_macro_row $::env(MACRO_ROW_SOUTH) south
place_macro_row $::env(MACRO_ROW_NORTH) north

# A sliver of rows between the core's west edge and an SRAM row fills with
# cells whose wires all climb one narrow channel, which overflowed global
# routing. Slivers narrower than MACRO_SLIVER get no cells.
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set gap [expr {([$box xMin] - [$core xMin]) / double($dbu) - $::env(MACRO_HALO)}]
  if {$gap > 0 && $gap < $::env(MACRO_SLIVER)} {
    odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]
    puts [format "floorplan: %.1f um sliver west of %s blocked" $gap [$inst getName]]
  }
}

# partitions stacked from the south, with plain channels between them
if {[info exists ::env(PARTITION_STACK)]} {
  lassign $::env(PARTITION_ORIGIN) x y
  foreach name $::env(PARTITION_STACK) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "partition $name is not in the netlist"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $::env(PARTITION_ORIENTATION) -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $::env(PARTITION_PITCH)}]
  }

  # no cells in the channels and east of the partitions
  set x0 [expr {round([lindex $::env(PARTITION_ORIGIN) 0] * $dbu)}]
  set y0 [expr {round($::env(REGION_TOP_Y) * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 [$core xMax] [$core yMax]
}

# keep-out round the SRAMs
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source $::env(PINS_TCL)
source $::env(FLOW_DIR)/scan_replace.tcl
source $::env(FLOW_DIR)/checks.tcl
check_constraints
check_macros
report_utilization

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
