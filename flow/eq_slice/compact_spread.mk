# ============================================================================
# compact_spread.mk : compact outline with LMS update logic in the channels
# ============================================================================

include $(PROJECT_ROOT)/flow/eq_slice/compact.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The scaled gradients and the old taps of lanes 0 and 2 are placed
# in the channels of the banks that store those lanes (the A banks hold
# lanes 0 and 1, the B banks lane 2). Their update is written to the data
# registers of those banks. Each channel keeps a floor of at least three rows
# for the buffers of its registers, which caps what it can take at about
# 4,000 um2 under an A bank and 6,900 um2 under a B bank.
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/eq_slice/spread.tcl
export SPREAD_CHANNEL_CELLS = u_taps.u_bank0_a.u_macro=u_lms.scaled_i[0] \
                              u_taps.u_bank1_a.u_macro=u_lms.scaled_q[0] \
                              u_taps.u_bank1_a.u_macro=u_lms.tap_old[0] \
                              u_taps.u_bank0_b.u_macro=u_lms.scaled_i[2] \
                              u_taps.u_bank0_b.u_macro=u_lms.tap_old[2] \
                              u_taps.u_bank1_b.u_macro=u_lms.scaled_q[2]
