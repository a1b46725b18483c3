# ============================================================================
# ties.tcl : tie cells of the north slices' unused feedthroughs
# ============================================================================

foreach {cell port} $tie_cells {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# Packs ties along one row segment, each as near as it can be to the pin it feeds.
proc place_ties {ties row} {
    set row_box   [$row getBBox]
    set site      [[$row getSite] getWidth]
    set cursor    [$row_box xMin]
    foreach tie [lsort -real -index 0 $ties] {
        lassign $tie target inst
        set width [[$inst getMaster] getWidth]
        set x [expr {[$row_box xMin] + round(($target - $width / 2.0 - [$row_box xMin]) / $site) * $site}]
        set x [expr {max($x, $cursor)}]
        if {$x + $width > [$row_box xMax]} {
            error "no room for [$inst getName] in row [$row getName]"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        set cursor [expr {$x + $width}]
    }
}

# The row segment nearest a y, above or below it, that spans the given x range
proc nearest_row {y x1 x2 side} {
    set best NULL
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x1 || [$box xMax] < $x2} continue
        if {$side eq "above" && [$box yMin] >= $y} {
            if {$best eq "NULL" || [$box yMin] < [[$best getBBox] yMin]} { set best $row }
        } elseif {$side eq "below" && [$box yMax] <= $y} {
            if {$best eq "NULL" || [$box yMax] > [[$best getBBox] yMax]} { set best $row }
        }
    }
    if {$best eq "NULL"} {
        error "no row $side [ord::dbu_to_microns $y] um"
    }
    return $best
}

# North-edge inputs go into the band, south-edge ones into the channel row under the slice.
set tie_masters [dict keys $tie_cells]
set slice_gap [ord::microns_to_dbu $slice_halo]
set tie_count 0
foreach branch {1 3} {
    set inst [dict get [macros_by_branch $slice_macro {^u_slice(\d+)$}] $branch]
    set box  [$inst getBBox]
    set mid  [expr {([$box yMin] + [$box yMax]) / 2}]
    set ties(north) {}
    set ties(south) {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^ft_\w+_in} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set tie [$driver getInst]
            if {[[$tie getMaster] getName] ni $tie_masters} continue
            set pin [$iterm getBBox]
            set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
            lappend ties([expr {[$pin yMin] > $mid ? "north" : "south"}]) [list $x $tie]
        }
    }
    foreach side {north south} {
        if {![llength $ties($side)]} continue
        set targets [lmap tie $ties($side) {lindex $tie 0}]
        set x1 [tcl::mathfunc::min {*}$targets]
        set x2 [tcl::mathfunc::max {*}$targets]
        if {$side eq "north"} {
            set row [nearest_row [expr {[$box yMax] + $slice_gap}] $x1 $x2 above]
        } else {
            set row [nearest_row [expr {[$box yMin] - $slice_gap}] $x1 $x2 below]
        }
        place_ties $ties($side) $row
        incr tie_count [llength $ties($side)]
    }
}
puts "Placed $tie_count feedthrough ties of the north slices"
