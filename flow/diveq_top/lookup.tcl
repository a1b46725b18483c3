# ============================================================================
# lookup.tcl : slices and FIFOs found by master and name
# ============================================================================

# Instances of a master keyed by the branch number in their name
proc macros_by_branch {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> branch]} {
            dict set found $branch $inst
        }
    }
    if {[lsort [dict keys $found]] ne {0 1 2 3}} {
        error "expected branches 0 to 3 of $master, found [dict keys $found]"
    }
    return $found
}

proc slice_box {branch} {
    [dict get [macros_by_branch $::slice_macro {^u_slice(\d+)$}] $branch] getBBox
}

proc fifo_box {branch} {
    [dict get [macros_by_branch $::fifo_macro {u_fifo(\d+)}] $branch] getBBox
}
