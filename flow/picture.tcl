# Picture of a placed design, from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and the clock wiring show best with the supply and signal
# wiring hidden, and at this width the picture stays under 200 KB
save_image -width 520 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $::env(PICTURE_PNG)
