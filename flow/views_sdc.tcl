# ============================================================================
# views_sdc.tcl
# Stand-alone constraints of one mode, written by the timer
# ============================================================================

# Environment: PLATFORM_DIR, CONSTRAINTS, DESIGN_ODB, SPEF, MODE and SDC_OUT. Runs from
# the project's root, where the mode's constraints find the files they
# source. The port budgets count from the mean clock arrival, which the
# sourced sign-off procedures measure on the routed tree, so the
# parasitics are read before the constraints and again after their loads.
source [file join [file dirname [info script]] views_libraries.tcl]

read_corner_liberty $::env(PLATFORM_DIR) slow
read_db $::env(DESIGN_ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_sdc -no_timestamp $::env(SDC_OUT)
