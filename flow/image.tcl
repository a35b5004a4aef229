# Picture of a stage, from its DEF
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set stage $::env(IMAGE_STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $build/$stage.def

# Cells under a pixel high are not drawn, so rows get at least two pixels
save_image -resolution 0.12 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/$stage.png
