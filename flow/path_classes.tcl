# ============================================================================
# path_classes.tcl
# Worst setup slack of each class of path
# ============================================================================

# Environment: PLATFORM_DIR, CONSTRAINTS, DESIGN_ODB, REPORT, and optionally
# PARASITICS (placement, global_routing or a SPEF file), TREE_BUILT and
# ENDPOINTS (paths read, worst first). The functional mode at the slow
# corner. A class is the unit of the start and of the end; a macro output,
# a clock-gate enable and a port are classes of their own.

source [file join [file dirname [info script]] slow_corner.tcl]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set tree_built [expr {[info exists ::env(TREE_BUILT)] ? $::env(TREE_BUILT) : 0}]
set endpoints  [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 20000}]
load_corner slow $::env(PLATFORM_DIR) $::env(DESIGN_ODB) $::env(CONSTRAINTS)/func.sdc \
  $parasitics $tree_built

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port [regsub {[\[_].*$} $name {}]_"
  }
  set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
  if {[string match "ICG*" $cell]} {
    return "clock gate enable"
  }
  set unit [regsub -all {\[[0-9]+\]} [lindex [split $name .] 0] {}]
  if {[string match "fakeregfile*" $cell]} {
    return "$unit [lindex [split $name .] end-1] read"
  }
  return $unit
}

set paths [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 \
  -sort_by_slack]

set worst [dict create]
set count [dict create]
foreach path $paths {
  set class "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  dict incr count $class
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-60s %9s %6s  %s" class slack_ps paths "worst path"]
foreach class [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::worst $a] 0] < [lindex [dict get $::worst $b] 0] ? -1 : 1}}}} [dict keys $worst]] {
  lassign [dict get $worst $class] slack from to
  puts $report [format "%-60s %9.1f %6d  %s -> %s" $class $slack [dict get $count $class] $from $to]
}
close $report
puts "path classes: [llength $paths] endpoints in [dict size $worst] classes"
