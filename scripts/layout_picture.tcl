# ------------------------------------------------------------------
# layout_picture.tcl    Picture of the layout for the README
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Supplies and fill hide the cells and signal wires beneath them
save_image -width 400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_PNG)
