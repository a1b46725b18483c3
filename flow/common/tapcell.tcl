# ============================================================================
# tapcell.tcl : rows cut around the macros and their halos
# ============================================================================

# The kit needs no well taps. The rows end a halo away from each macro, which
# keeps the placer out of the halo.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
