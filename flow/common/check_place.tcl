# ============================================================================
# check_place.tcl : constraint, timing and legality checks after placement
# ============================================================================

set mode       [file rootname [file tail $::env(MODE_SDC)]]
set report_dir $::env(CHECK_DIR)
file mkdir $report_dir
set failures {}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query of the SDC is recorded when it finds nothing, since the
# timer only warns about it. A query of several names finds something when
# one of them matches, so each name is also looked up alone.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }

        set found [::unchecked_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        } elseif {[llength $patterns] > 1} {
            foreach pattern $patterns {
                if {![llength [::unchecked_COMMAND {*}$options -quiet [list $pattern]]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return $found
    }]
}
read_sdc $::env(MODE_SDC)
foreach query $::unmatched {
    lappend failures "$mode: the SDC names nothing with: $query"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# check_setup only warns, so its report must come out empty.
set setup_report $report_dir/$mode.check_setup.rpt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set setup_findings [string trim [read $channel]]
close $channel
if {$setup_findings ne ""} {
    lappend failures "$mode: check_setup is not clean, see $setup_report"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set timing_report $report_dir/$mode.timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $timing_report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $timing_report

set summary [open $report_dir/$mode.summary.rpt w]
foreach corner $::env(CORNERS) {
    puts $summary [format "%-6s setup worst %8.3f  total %10.3f  hold worst %8.3f  total %10.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed in place"
    }
    if {[$macro getOrient] ne $::env(SRAM_ORIENTATION)} {
        lappend failures "macro $name is turned [$macro getOrient], not $::env(SRAM_ORIENTATION)"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $report_dir/$mode.placement.rpt} message]} {
    lappend failures "illegal placement: $message"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/$mode.$net.grid.rpt} message]} {
        lappend failures "supply $net is not connected everywhere: $message"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [exec cat $report_dir/$mode.summary.rpt]
if {[llength $failures]} {
    foreach failure [lsort -unique $failures] {
        puts "FAIL $failure"
    }
    exit 1
}
puts "PASS $mode: constraints, timing report, macros, placement and supplies"
