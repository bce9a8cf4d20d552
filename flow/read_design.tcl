# Settings, LEF views and Liberty of one corner (slow unless a view asks for another)
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}

read_liberty $::env(CELL_LIBS)
foreach lib [concat $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
