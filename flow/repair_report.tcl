# ============================================================================
# repair_report.tcl
# Slack summary after a repair step
# ============================================================================

proc report_repair_summary {} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
