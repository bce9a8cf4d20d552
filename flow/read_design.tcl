# Settings, LEF views and Liberty: one corner (slow unless a view asks for
# another), or each corner of TIMING_CORNERS in the stages that repair hold
source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}

if {[info exists ::env(TIMING_CORNERS)] && $::env(TIMING_CORNERS) ne ""} {
  define_corners {*}$::env(TIMING_CORNERS)
  foreach corner $::env(TIMING_CORNERS) {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_liberty $::env(CELL_LIBS)
  foreach lib [concat $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
  }
}
