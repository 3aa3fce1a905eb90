# ============================================================================
# place_done.tcl
# Placed layout saved after detail placement and repair
# ============================================================================

write_def $::env(FLOW_DEF_DIR)/6_detail_place.def
write_db  $::env(FLOW_DEF_DIR)/6_detail_place.odb
report_design_area
