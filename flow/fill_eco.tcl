# Repair on extracted wires with the metal fill of the first ECO's GDS
source $::env(FLOW_DIR)/eco.tcl
