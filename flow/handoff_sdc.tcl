# Constraints of one mode as the timer reads them, written out without the
# procedures that the project's SDC sources
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUTPUT_SDC)
