# ============================================================================
# routed_def_load.tcl
# Database of a layout spliced as DEF
# ============================================================================

# Environment besides the flow's: ROUTED_DEF and DB_OUT. The DEF carries no
# dont_touch, so the spare cells get theirs again.

source $::env(SCRIPTS_DIR)/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
utl::info FLW 1220 "routed DEF: $spares spare and tie cells kept dont_touch."

orfs_write_db $::env(RESULTS_DIR)/$::env(DB_OUT)
