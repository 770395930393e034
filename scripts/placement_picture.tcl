# ------------------------------------------------------------------
# placement_picture.tcl    Picture of the placed design
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Supplies hide the cells; cells are drawn only in the detailed view
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(PICTURE_PNG)
