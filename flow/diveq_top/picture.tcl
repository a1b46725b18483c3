# ============================================================================
# picture.tcl : image of the placed top from its DEF
# ============================================================================

source [file dirname [file normalize [info script]]]/config.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/placed.def

# The TopMetal2 straps cover the whole die, so the supply nets are left out of the picture.
save_image -resolution 2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(RESULTS_DIR)/placed.png
