# ============================================================================
# libraries.tcl : timing views of cells and macros for both corners
# ============================================================================

define_corners {*}$corners
foreach corner $corners {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}
