# SPICE netlist of the routed partition, for the top's LVS of its macro
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
write_cdl -masters $::env(CDL_MASTERS) $::env(OUTPUT_CDL)

# The SRAMs stay black boxes, as sign-off takes the kit's layouts: each gets
# its pin list from the kit's netlist and no contents.
set output [open $::env(OUTPUT_CDL) a]
foreach path $::env(CDL_MASTERS) {
  set name [file rootname [file tail $path]]
  if {![string match RM_IHPSG13_* $name]} {
    continue
  }
  set input [open $path]
  set header ""
  while {[gets $input line] >= 0} {
    if {[string match -nocase ".SUBCKT $name *" $line]} {
      set header $line
      break
    }
  }
  close $input
  if {$header eq ""} {
    error "no subcircuit $name in $path"
  }
  puts $output "\n$header\n.ENDS"
}
close $output
