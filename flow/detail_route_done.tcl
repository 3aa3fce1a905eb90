# ============================================================================
# detail_route_done.tcl
# Routed layout saved before fill
# ============================================================================

write_def $::env(FLOW_DEF_DIR)/9_detail_route.def
write_db  $::env(FLOW_DEF_DIR)/9_detail_route.odb
