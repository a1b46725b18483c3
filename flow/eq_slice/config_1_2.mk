# ============================================================================
# config_1_2.mk : layout settings of the slice of release 1.2
# ============================================================================

include $(PROJECT_ROOT)/flow/eq_slice/config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline, pins and pin order stay those of release 1.1, so that a top
# of 1.1 takes this slice without a change. The outline is not derived from
# this netlist again.
export DIE_AREA  = 0.00 0.00 1497.12 544.32
export CORE_AREA = 4.80 7.56 1492.32 536.76

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaves aim at 0.18 ns at the registers in place of the libraries' 84 ps.
# The tree then takes about 80 fewer buffers and fills its leaf clusters,
# for 0.7 mW less on the workload, and its skew stays within the 0.3 ns
# bound (run p04). At 0.25 ns the skew passed the bound.
export CTS_CLOCK_SLEW = 0.18
