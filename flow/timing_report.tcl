# ============================================================================
# timing_report.tcl
# Timing of one mode and corner of a saved step
# ============================================================================

# Environment: PLATFORM_DIR, CONSTRAINTS, DESIGN_ODB, MODE (func or shift), REPORT, and
# optionally CORNER (slow, the default, typical or fast), PARASITICS (placement,
# the default, global_routing or a SPEF file) and TREE_BUILT (1 behind the
# clock tree). Before the tree the clocks are ideal; the mode's constraints
# bring the uncertainty, the derates and the case analysis.

source [file join [file dirname [info script]] slow_corner.tcl]
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set tree_built [expr {[info exists ::env(TREE_BUILT)] ? $::env(TREE_BUILT) : 0}]
load_corner $corner $::env(PLATFORM_DIR) $::env(DESIGN_ODB) $::env(CONSTRAINTS)/$::env(MODE).sdc \
  $parasitics $tree_built

set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "mode %-5s corner %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
  $::env(MODE) $corner $wns $tns $hold $hold_tns]
puts $summary

set report [open $::env(REPORT) w]
puts $report $summary
close $report

# Worst endpoints, then the worst paths in full
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  >> $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT)
if {$tree_built} {
  report_clock_skew >> $::env(REPORT)
}
