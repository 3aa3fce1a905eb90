# ============================================================================
# global_route_done.tcl
# Hold of both modes on global routes, layout saved
# ============================================================================

# The flow's constraints time the functional mode. In shift mode every port
# is timed on scan_clk from the mean arrival of all registers, and the
# reset synchronizer is bypassed, so inputs that the functional mode times
# against axi_clk, or keeps out of hold checks (rst_n), can miss hold at the
# fast corner by a few ps. Both modes are therefore loaded, and hold is
# repaired at every mode and corner for the ends that miss.

# The shift scenes exist before the shift constraints are read, since the
# port budgets take the mean clock arrival from them.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# With every mode and corner loaded the inputs' reference register differs
# from that of a session of one corner, as sign-off times it, by up to
# about 9 ps. The shift inputs get 10 ps less minimum delay here to cover it.
set_input_delay -min -10 {*}[at_mean_arrival scan_clk] [all_inputs -no_clocks]
estimate_parasitics -global_routing
report_worst_slack -min

# Delay cells freed, as behind the tree
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only

# Hold buffers of this step and of the flow's repair before it get their
# slew and load checked with the margins for extraction. That repair can
# swap a hold buffer for a fast one (a macro data pin of run 04 lost 34 ps
# so), so hold is repaired once more behind it.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt

estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

# The functional mode is the one written with the layout
set_mode func

write_def $::env(FLOW_DEF_DIR)/8_global_route.def
write_db  $::env(FLOW_DEF_DIR)/8_global_route.odb
report_design_area
