# PICTURE OF A PLACED LAYOUT
# Run from the project's root in OpenROAD with a Qt platform, for example
# QT_QPA_PLATFORM=offscreen, and LEF_FILES, DEF_FILE and PICTURE_FILE set.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply straps hide the cells, so only the cells and macros are drawn.
save_image -width $::env(WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
