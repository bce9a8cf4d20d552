# Picture of a placed or routed level, drawn by OpenROAD from the DEF
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set options {}
foreach kind {Signal Clock Power Ground} {
  lappend options -display_option [list "Nets/$kind" [expr {$kind in $::env(IMAGE_NETS)}]]
}
foreach hidden {"Instances/Physical/Fill cell" "Misc/Instances/Names"} {
  lappend options -display_option [list $hidden false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
