# ============================================================================
# place_repair.tcl
# Setup repair of the placed design before the clock tree
# ============================================================================

# Hold is left alone here. Under ideal clocks its repair pads paths whose
# real margin only the tree decides, so hold is repaired after the tree with
# propagated clocks (cts_done.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)

detailed_placement
check_placement
source $::env(FLOW_SCRIPTS)/repair_report.tcl
report_repair_summary

source_step_tcl POST REPAIR_TIMING_POST_PLACE
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
