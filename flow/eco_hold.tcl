# ============================================================================
# eco_hold.tcl
# Hold endpoints under the ECO's target, one mode and corner
# ============================================================================

# Environment: PLATFORM_DIR, CONSTRAINTS, DESIGN_ODB, SPEF, MODE, CORNER,
# HOLD_TARGET_PS and ENDPOINTS. One corner is loaded, as at sign-off, because with several
# corners in one session the fast corner's clocks take slow delays. Each line
# of ENDPOINTS gives a pin and its hold slack in ps.

source [file join [file dirname [info script]] slow_corner.tcl]
load_corner $::env(CORNER) $::env(PLATFORM_DIR) $::env(DESIGN_ODB) $::env(CONSTRAINTS)/$::env(MODE).sdc \
  $::env(SPEF) 1

set paths [find_timing_paths -path_delay min -slack_max $::env(HOLD_TARGET_PS) \
  -group_path_count 100000 -endpoint_path_count 1]

set endpoints [open $::env(ENDPOINTS) w]
foreach path $paths {
  set pin [get_property $path endpoint]
  puts $endpoints [format "%s %.2f" [get_full_name $pin] [get_property $path slack]]
}
close $endpoints

puts [format "ECO timing: mode %s corner %s hold WNS %.2f ps, %d endpoints under %s ps" \
  $::env(MODE) $::env(CORNER) [worst_slack -min] [llength $paths] $::env(HOLD_TARGET_PS)]
