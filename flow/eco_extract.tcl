# ============================================================================
# eco_extract.tcl
# Parasitics of a routed step for the ECO's timing
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_ODB, SPEF. The cut resistances come from
# the platform's wire values, so that the vias count in the extraction.

read_db $::env(DESIGN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
