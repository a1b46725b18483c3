# ============================================================================
# picture.tcl : picture of a layout from its DEF
# ============================================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}

# The supply straps and fill cells would hide the cells and macros.
save_image -width $width \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE)
