# ============================================================================
# write_def.tcl
# DEF of a saved step, for the open tools
# ============================================================================

# Environment: DESIGN_ODB and DESIGN_DEF

read_db $::env(DESIGN_ODB)
write_def $::env(DESIGN_DEF)
