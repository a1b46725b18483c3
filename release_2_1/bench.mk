# ============================================================================
# bench.mk : bench runs of release 2.1
# ============================================================================

# Bench and model patches on the sources of release 2.0, applied after the
# RTL patch
RELEASE_2_1_BENCH_PATCHES =
