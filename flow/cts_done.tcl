# ============================================================================
# cts_done.tcl
# Timing repair behind the built clock tree
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# first. Setup and hold are then repaired at both corners with propagated
# clocks; hold is repaired here and not before the tree.

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Chains follow the clock leaves before any hold repair
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# Hold into the macros (50 ps at every corner) takes delay cells on their
# inputs. The platform bars every *xp* size, the delay cells among them, so
# they are freed here for the repair.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

source $::env(FLOW_SCRIPTS)/repair_report.tcl
report_repair_summary
report_clock_skew

write_def $::env(FLOW_DEF_DIR)/7_cts.def
write_db  $::env(FLOW_DEF_DIR)/7_cts.odb
