# Lists the instances of the synchronizer wrappers, one "module instance" a line
read_liberty $::env(CELL_LIBS)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
# patterns, because a name that matches no instance is an error
set_keep_hierarchy cqm_reset_sync* cqm_sync*
set rtl_options [list -top $::env(DESIGN)]
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design $::env(DESIGN)

set listing [open $::env(SYNTH_DIR)/synchronizers.txt w]
# a module with parameters is named module__hash
foreach cell [get_cells -hierarchical -quiet *] {
  if {[regexp {^(cqm_reset_sync|cqm_sync)(__\w+)?$} [get_property $cell ref_name] -> module]} {
    puts $listing "$module [get_full_name $cell]"
  }
}
close $listing
