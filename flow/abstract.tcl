# Outline, pins and blocked layers of the partition, for the top's floorplan
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
