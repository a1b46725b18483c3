# ============================================================================
# picture.tcl : image of the top from one stage's DEF
# ============================================================================

source [file dirname [file normalize [info script]]]/config.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The TopMetal2 straps cover the whole die, so the supply nets are left out of the picture. A
# picture of the clock trees leaves out the signal nets too.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(PICTURE_NETS) eq "clock"} {
    lappend options -display_option {Nets/Signal false}
}
set resolution 2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE)
