# Timing view of a routed level at one corner, for the level above or for chip integration
source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_VIEWS)
source $::env(FLOW_DIR)/scan_timing.tcl
free_scan_enable $::env(SCAN_ENABLE_PORT) $::env(SCAN_ENABLE_CLOCK)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_extracted $::env(STAGE_DIR)/view
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) $::env(VIEW_LIB)
