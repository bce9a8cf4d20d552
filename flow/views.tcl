# Timing view of the placed partition at one corner, for the top
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
read_sdc $::env(SDC_VIEWS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name cqm_port_$::env(VIEW_CORNER) -cell_name cqm_port $::env(VIEW_LIB)
