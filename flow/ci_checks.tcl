# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks after global placement
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_ODB, SDC, NETLIST, REPORT. Each failed
# check prints a line that starts with FAIL, and the constraint checks go to
# the log; the netlist is written for equivalence checking in any case.

source [file join [file dirname [info script]] slow_corner.tcl]
load_slow_corner $::env(PLATFORM_DIR) $::env(DESIGN_ODB) $::env(SDC)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
set failures 0

proc record {report failed text} {
  puts $report "[expr {$failed ? "FAIL" : "pass"}] $text"
  puts "[expr {$failed ? "FAIL" : "pass"}] $text"
  return $failed
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The log of this session is searched for what check_setup reports.
check_setup -verbose

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set legal [expr {[$inst isFixed] || [$inst getPlacementStatus] == "FIRM"}]
  set legal [expr {$legal && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
  set legal [expr {$legal && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set legal [expr {$legal && [lsearch {R0 MY} [$inst getOrient]] >= 0}]
  # M4 pins on track: the macro's y on the 0.048 um grid
  set legal [expr {$legal && $y % round(0.048 * $dbu) == 0}]
  foreach other $boxes {
    lassign $other llx lly urx ury
    if {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly} {
      set legal 0
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr failures [record $report [expr {!$legal}] "macro $name at ($x, $y) [$inst getOrient] [$inst getPlacementStatus]"]
}
incr failures [record $report [expr {[llength $boxes] != 12}] "macros: [llength $boxes]"]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts $report "  unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
incr failures [record $report [expr {$open_supplies > 0}] "unconnected supply pins: $open_supplies"]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pins [expr {$net == "NULL" ? 0 : [llength [[$block findBTerm $net_name] getBPins]]}]
  incr failures [record $report [expr {$pins == 0}] "$net_name supply pins: $pins"]
}

puts $report "failures: $failures"
close $report

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
