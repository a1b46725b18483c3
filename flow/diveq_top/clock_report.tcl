# ============================================================================
# clock_report.tcl : clock arrivals by kind of sink and corner
# ============================================================================

# Arrival of the rising edge at a pin in one corner, midway between early and late
proc clock_arrival {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] in the $corner corner"
    }
    expr {($early + $late) / 2}
}

# Shortest and longest insertion delay behind a clock pin of the slice's view, at the least slew
proc view_insertion {lib_file clock} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set pin_at [string first "pin(\"$clock\")" $text]
    set found {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $pin_at]
        if {$pin_at < 0 || $at < 0 || ![regexp -start $at {values\("([\d.]+)} $text -> value]} {
            error "no ${kind}_clock_tree_path for $clock in $lib_file"
        }
        lappend found $value
    }
    return $found
}

# Arrivals at the clock pins of the top's own registers, macros left out
proc register_arrivals {corner clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in [list $::fifo_macro $::slice_macro]} continue
        lappend arrivals [clock_arrival $pin $corner $clock]
    }
    return $arrivals
}

# Writes, for each corner and clock, the arrivals at the top's registers, the FIFOs and the slice
# pins, and the flat range once the slices' views are added behind their pins.
proc report_clock_arrivals {file_name} {
    set report [open $file_name w]
    foreach corner $::corners {
        foreach clock {core_clk ring_clk} {
            set registers [register_arrivals $corner $clock]
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set flat_min [tcl::mathfunc::min {*}$registers]
            set flat_max [tcl::mathfunc::max {*}$registers]
            puts $report [format "%-5s %-9s %-26s %5d   min %6.3f   mean %6.3f   max %6.3f" $corner $clock \
                registers [llength $registers] $flat_min $mean $flat_max]

            lassign [view_insertion [lindex $::lib_files($corner) end] $clock] insertion_min insertion_max
            foreach inst [get_cells -filter "ref_name =~ $::fifo_macro || ref_name =~ $::slice_macro" *] {
                # A FIFO has no ring_clk pin.
                set pin [get_pins -quiet -of_objects $inst -filter "name == A_CLK || name == $clock"]
                if {![llength $pin] || [catch {clock_arrival $pin $corner $clock} arrival]} continue
                if {[get_property $inst ref_name] eq $::slice_macro} {
                    set early [expr {$arrival + $insertion_min}]
                    set late  [expr {$arrival + $insertion_max}]
                } else {
                    set early $arrival
                    set late  $arrival
                }
                set flat_min [expr {min($flat_min, $early)}]
                set flat_max [expr {max($flat_max, $late)}]
                puts $report [format "%-5s %-9s %-26s pin %6.3f   flat %6.3f to %6.3f" $corner $clock \
                    [get_full_name $inst] $arrival $early $late]
            }
            puts $report [format "%-5s %-9s %-26s insertion %6.3f   skew %6.3f" $corner $clock flat \
                $flat_max [expr {$flat_max - $flat_min}]]
        }
    }
    close $report
}
