# ============================================================================
# cts_slew.tcl : skew bound and clock slew aim for the tree builder
# ============================================================================

# As cts_skew.tcl, with the slew that the leaves aim at. Left to itself the
# builder aims at 84 ps at the registers, the libraries' pace, which takes
# about 700 buffers and 15 to 19 levels in the slice.
set ::env(CTS_ARGS) [list \
    -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -max_skew                 $::env(CTS_MAX_SKEW) \
    -max_slew                 $::env(CTS_CLOCK_SLEW)]
