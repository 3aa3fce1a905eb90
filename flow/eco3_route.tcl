# ============================================================================
# eco3_route.tcl
# Detailed route and fill after engineering change 3
# ============================================================================

# The nets that the change touched lost their wires before the incremental
# global route, so the router finishes those and leaves the others.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco3_5_grt.odb 6_final.sdc
set block [ord::get_db_block]

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco3_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas of the new wires
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas]} {
  utl::error FLW 1310 "ECO3: antenna violations remain after $rounds repairs."
}
if {![design_is_routed]} {
  utl::error FLW 1311 "ECO3: nets are left unrouted."
}

# Fill the sites that no filler took back
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 1312 "ECO3: [expr {[llength [$block getInsts]] - $before}] fillers added."

orfs_write_db $::env(RESULTS_DIR)/eco3_6_route.odb
