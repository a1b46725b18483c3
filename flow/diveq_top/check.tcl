# ============================================================================
# check.tcl : floorplan and placement rules of the placed top
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $threads

source $flow_dir/libraries.tcl
source $flow_dir/lookup.tcl
read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures 0
set report   [open $::env(RESULTS_DIR)/check.txt w]

proc verdict {name ok detail} {
    global failures report
    if {!$ok} { incr failures }
    puts $report [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

array set slice [macros_by_branch $slice_macro {^u_slice(\d+)$}]
array set fifo  [macros_by_branch $fifo_macro {u_fifo(\d+)}]

foreach branch {0 1 2 3} {
    set want [expr {$branch < 2 ? "R0" : "MY"}]
    set orient [$slice($branch) getOrient]
    verdict slice${branch}_orient [expr {$orient eq $want}] "$orient, wanted $want"
    set orient [$fifo($branch) getOrient]
    verdict fifo${branch}_orient [expr {$orient eq "MX"}] "$orient, wanted MX"

    # FIFO b under the column of branch b, on the south core edge
    set box    [fifo_box $branch]
    set column [slice_box [expr {$branch < 2 ? 0 : 2}]]
    set ok [expr {[$box xMin] >= [$column xMin] && [$box xMax] <= [$column xMax] && [$box yMin] == [$core yMin]}]
    verdict fifo${branch}_column $ok \
        "x [um [$box xMin]] to [um [$box xMax]], column [um [$column xMin]] to [um [$column xMax]]"
}

set vertical   [um [expr {[[slice_box 2] xMin] - [[slice_box 0] xMax]}]]
set horizontal [um [expr {[[slice_box 1] yMin] - [[slice_box 0] yMax]}]]
set band       [um [expr {[$core yMax] - [[slice_box 1] yMax]}]]
set aligned    [expr {[[slice_box 3] yMin] == [[slice_box 1] yMin] && [[slice_box 2] yMin] == [[slice_box 0] yMin]}]
verdict vertical_channel   [expr {$vertical == $channel_vertical}] "$vertical um"
verdict horizontal_channel [expr {$horizontal == $channel_horizontal && $aligned}] "$horizontal um"
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
verdict band               [expr {$band >= $slice_halo + $band_rows * $row_height - 1e-6}] "$band um"
verdict die_ratio          [expr {[$die dx] <= 2.25 * [$die dy]}] [format "%.3f" [expr {double([$die dx]) / [$die dy]}]]

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------

set strip_top [[slice_box 0] yMin]
set misplaced {}
set pin_rules {
    core_clk    west  bottom
    core_rst_n  west  strip
    smp*        west  strip
    sym*        east  strip
    ring_*      north channel
    scan_*      south gap
    test_mode   south gap
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box  [$bterm getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                    [$box yMax] == [$die yMax] ? "north" : "south"}]
    foreach {pattern want span} $pin_rules {
        if {![string match $pattern $name]} continue
        switch $span {
            bottom  { set inside [expr {$y < [$core yMin] + [ord::microns_to_dbu 10]}] }
            strip   { set inside [expr {$y < $strip_top}] }
            channel { set inside [expr {$x > [[slice_box 1] xMax] && $x < [[slice_box 3] xMin]}] }
            gap     { set inside [expr {$x > [[fifo_box 1] xMax] && $x < [[fifo_box 2] xMin]}] }
        }
        if {$edge ne $want || !$inside} {
            lappend misplaced $name
        }
        break
    }
}
verdict pins [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "off their interface: $misplaced" : "[llength [$block getBTerms]] ports on their interfaces"}]

# ----------------------------------------------------------------------------
# Routing blockages
# ----------------------------------------------------------------------------

foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer eq "NULL" || ![$obstruction isExceptPGNetsObstruction]} continue
    set box [$obstruction getBBox]
    foreach key [array names slice] {
        if {[overlap [$slice($key) getBBox] $box]} {
            lappend covered(slice$key) [$layer getName]
        }
    }
    foreach key [array names fifo] {
        if {[overlap [$fifo($key) getBBox] $box]} {
            lappend covered(fifo$key) [$layer getName]
        }
    }
}
foreach branch {0 1 2 3} {
    foreach {kind layers} [list slice $signal_layers fifo {Metal5 TopMetal1}] {
        set have [expr {[info exists covered($kind$branch)] ? $covered($kind$branch) : {}}]
        set missing {}
        foreach layer $layers {
            if {$layer ni $have} { lappend missing $layer }
        }
        verdict ${kind}${branch}_blockage [expr {![llength $missing]}] \
            [expr {[llength $missing] ? "no signal blockage on $missing" : "signal blockages on $layers"}]
    }
}

# ----------------------------------------------------------------------------
# Ties of the north slices
# ----------------------------------------------------------------------------

set tie_masters [dict keys $tie_cells]
foreach branch {1 3} {
    set box [$slice($branch) getBBox]
    set open 0
    set far  0
    foreach iterm [$slice($branch) getITerms] {
        if {![regexp {^ft_\w+_in} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set tie NULL
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $tie_masters} {
                    set tie [$driver getInst]
                }
            }
        }
        if {$tie eq "NULL"} {
            incr open
            continue
        }
        # Each tie sits in the first row outside the halo, above or below the slice.
        set tie_box [$tie getBBox]
        set gap [expr {[$tie_box yMin] >= [$box yMax] ? [$tie_box yMin] - [$box yMax] : [$box yMin] - [$tie_box yMax]}]
        if {$gap > [ord::microns_to_dbu [expr {$slice_halo + 4}]] || [$tie getPlacementStatus] ne "FIRM"} {
            incr far
        }
    }
    verdict slice${branch}_ties [expr {!$open && !$far}] "$open inputs without a tie cell, $far ties away from the slice edge"
}

# ----------------------------------------------------------------------------
# Placement, supply and constraints
# ----------------------------------------------------------------------------

set illegal [catch {check_placement -verbose} message]
verdict placement [expr {!$illegal}] [expr {$illegal ? $message : "legal"}]

foreach net {VDD VSS} {
    set broken [catch {check_power_grid -net $net} message]
    verdict grid_$net [expr {!$broken}] [expr {$broken ? $message : "connected"}]
}

# Bracketed lines are the timer's own notes on the views; check_setup's findings are plain lines.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set findings [lsearch -all -inline -regexp [split $setup_report \n] {^[^\[\s]}]
verdict constraints [expr {![llength $findings]}] \
    "check_setup found [llength $findings] problems[string range [join $findings {, }] 0 200]"

close $report
puts [exec cat $::env(RESULTS_DIR)/check.txt]
if {$failures} {
    puts "check: $failures rule(s) failed"
    exit 1
}
