# Picture of a stage's layout without the power grid. At 3.5 um a pixel a row of cells still takes
# a whole pixel, which the viewer needs to draw the cells at all.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 3.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Layers/Metal5 false} \
    $::env(PICTURE_PNG)
