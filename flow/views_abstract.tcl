# ============================================================================
# views_abstract.tcl
# Abstract LEF of the final layout
# ============================================================================

read_db $::env(DESIGN_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
