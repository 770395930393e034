# ------------------------------------------------------------------
# layout_picture.tcl    Picture of the layout for the README
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Supplies, signal wires and fill hide the cells, macros and clock tree
save_image -width 300 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(PICTURE_PNG)
