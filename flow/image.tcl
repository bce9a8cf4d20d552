# Picture of a placed level, drawn by OpenROAD from the DEF
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 1600 $::env(IMAGE_PNG)
