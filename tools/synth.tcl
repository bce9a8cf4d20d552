# Synthesis of one level, with its inputs named by the Makefile in the environment
set top        $::env(DESIGN)
set out        $::env(SYNTH_DIR)
set files      $::env(RTL_FILES)
set sdc        $::env(SYNTH_SDC)
set blackboxes $::env(BLACKBOXES)

# libraries, slow corner first so that it sets the units
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(CELL_LIBS)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set_thread_count $::env(THREADS)

# keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set rtl_options [list -top $top]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$files
link_design $top

read_sdc -read_dir $::env(SDC_READ_DIR) $sdc
synthesize -effort medium -stages $out/stages
report_results
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_self_check
write_netlist $out/netlist.v
