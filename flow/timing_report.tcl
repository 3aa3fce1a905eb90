# ============================================================================
# timing_report.tcl
# Placed timing of one mode at the slow corner
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_ODB, MODE (func or shift), REPORT.
# Clocks are ideal before the tree; the mode's constraints bring the
# uncertainty, the derates and the case analysis.

source [file join [file dirname [info script]] slow_corner.tcl]
load_slow_corner $::env(PLATFORM_DIR) $::env(DESIGN_ODB) constraints/$::env(MODE).sdc

set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]
set summary [format "mode %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
  $::env(MODE) $wns $tns $hold]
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
