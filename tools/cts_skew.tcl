# ============================================================================
# cts_skew.tcl : skew bound for the router's clock tree builder
# ============================================================================

# Without a bound, the tree builder spends skew on setup slack: 0.7 ns on
# core_clk, most of the top's budget for flat skew. The flow takes CTS_ARGS
# in place of all its own options, so the cluster size and buffer distance
# are repeated here, or the fanout limit of 8 breaks.
set ::env(CTS_ARGS) [list \
    -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -max_skew                 $::env(CTS_MAX_SKEW)]
