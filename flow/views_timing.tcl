# ============================================================================
# views_timing.tcl
# Worst slack of the hand-off netlist, parasitics and constraints
# ============================================================================

# Environment: PLATFORM_DIR, SEQ_DIR, NETLIST, SPEF, SDC, MODE, CORNER and
# REPORT, to which one line is added. This session runs in OpenSTA's own
# shell: the router's timer takes a reference pin's early latency for the
# required time of an output delay, where sign-off takes the late one, and
# read setup slack 47 ps off sign-off's in shift at SS on sign-off's own
# parasitics. SEQ_DIR holds the sequential libraries with the clock gates'
# conditions taken off their clock arcs, which OpenSTA would otherwise
# leave untimed behind a gate whose enable is held.
source [file join [file dirname [info script]] views_libraries.tcl]

read_corner_liberty $::env(PLATFORM_DIR) $::env(CORNER) $::env(SEQ_DIR)
read_verilog $::env(NETLIST)
link_design vpu

read_sdc $::env(SDC)
read_spef $::env(SPEF)

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Slack in ps, the libraries' time unit
set report [open $::env(REPORT) a]
puts $report [format "%s\t%s\t%.4f\t%.4f" $::env(MODE) $::env(CORNER) [worst_slack -max] [worst_slack -min]]
close $report
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
