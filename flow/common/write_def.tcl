# ============================================================================
# write_def.tcl : DEF copy of a stage database
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(STAGE_DEF)
