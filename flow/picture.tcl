# Picture of a placed design, from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Instances/Physical/*" visible true
save_image -resolution 4 $::env(PICTURE_PNG)
