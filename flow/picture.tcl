# Picture of a placed design, from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1000 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    -display_option {Layers/Metal5 false} $::env(PICTURE_PNG)
