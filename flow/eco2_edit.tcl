# ============================================================================
# eco2_edit.tcl
# Engineering change 2 made with spare cells
# ============================================================================

# Environment besides the flow's: ECO2_EDITS (the connections that
# eco2_plan.py wrote) and ECO2_DEF (the layout for the held route).

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_1_start.odb 6_final.sdc

set block [ord::get_db_block]

proc cell_summary {} {
  global block
  set count 0
  set places {}
  foreach inst [$block getInsts] {
    incr count
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [list $count [lsort $places]]
}

lassign [cell_summary] cells_before places_before
source $::env(ECO2_EDITS)
lassign [cell_summary] cells_after places_after

# Connections change, cells do not
if {$places_before ne $places_after} {
  utl::error FLW 1230 "ECO2: a cell was added, removed, moved or resized."
}
utl::info FLW 1231 "ECO2: $cells_after cells, none added, removed, moved or resized."

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

orfs_write_db $::env(RESULTS_DIR)/eco2_2_edit.odb
write_def $::env(ECO2_DEF)
