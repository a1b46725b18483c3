# ============================================================================
# parasitics_2_0.tcl : wire and via parasitics of the 2.0 slice
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# The platform sets Via1 to Via4 at 2 ohm and TopVia1 at 0.4, a tenth of the
# technology's values, which the sign-off's extraction takes. Both the
# estimates and the database, which extraction reads, get the technology's.
# set_layer_rc also writes the database, in its own unit, so it goes first.
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
foreach {layer ohms} $via_ohms {
    if {$layer ne "Cont"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Capacitance by corner
# ----------------------------------------------------------------------------

# The sign-off scales all extracted capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one. The estimates take the platform's values with
# the same factors, read from its own script.
set capacitance_scale {slow 1.12 fast 0.88}

set rc_channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text    [read $rc_channel]
close $rc_channel
foreach corner $::env(CORNERS) {
    set scale [dict get $capacitance_scale $corner]
    foreach {line layer ohms farads} [regexp -all -inline -line \
            {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text] {
        set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    foreach {line kind ohms farads} [regexp -all -inline -line \
            {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $rc_text] {
        set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extracts the routed slice as the sign-off does, couplings kept, writes one
# SPEF for each corner with its capacitance scaled by the SPEF's unit, and
# reads each into its corner. The unscaled SPEF is removed.
proc extract_corners {stem} {
    global capacitance_scale
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef

    set channel [open $stem.spef]
    set text [read $channel]
    close $channel
    file delete $stem.spef
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> unit_value unit_name]} {
        error "extraction: no C_UNIT in $stem.spef"
    }

    foreach corner $::env(CORNERS) {
        set value [expr {$unit_value * [dict get $capacitance_scale $corner]}]
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT\s+\S+\s+\S+} $text "*C_UNIT $value $unit_name"]
        close $channel
        read_spef -corner $corner ${stem}_$corner.spef
    }
}
