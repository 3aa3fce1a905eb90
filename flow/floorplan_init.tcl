# ============================================================================
# floorplan_init.tcl
# Barred cells and the outline from the netlist's area
# ============================================================================

# The floorplan step repairs timing before any step bars cells
source [file join [file dirname [info script]] dont_use.tcl]

# The core holds the standard cells as they will be after the scan swap,
# plus the macros, at the target utilization. Core and die are both 2:1
# rectangles, long side east-west. The core height lies on the row grid
# (0.27 um), so the width, twice the height, lies on the site grid (0.054
# um). Of the two heights on the grid next to the exact one, the one whose
# utilization lies nearer the target is taken.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match "DFFHQN*" [$master getName]]} {
    incr flops
  }
}

set scan_area [expr {$flops * $::env(FLOORPLAN_SCAN_AREA)}]
set used_area [expr {$cell_area + $scan_area + $macro_area}]
set core_area [expr {$used_area / $::env(FLOORPLAN_UTILIZATION)}]

# Core height on the row grid, nearest the target utilization
set row_height 0.27
set exact_height [expr {sqrt($core_area / 2.0)}]
set best_error 1.0
foreach rows [list [expr {floor($exact_height / $row_height)}] [expr {ceil($exact_height / $row_height)}]] {
  set height [expr {$rows * $row_height}]
  set error [expr {abs($used_area / (2.0 * $height * $height) - $::env(FLOORPLAN_UTILIZATION))}]
  if {$error < $best_error} {
    set best_error  $error
    set core_height $height
  }
}
set core_width [expr {2.0 * $core_height}]

# Pins sit on the die edge outside the core. The margin in x is twice the
# margin in y, so that the die keeps the core's 2:1 ratio.
set margin_y 2.16
set margin_x [expr {2.0 * $margin_y}]
set die_width  [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts "Floorplan: cells [format %.1f $cell_area] um2, $flops flops\
  (+[format %.1f $scan_area] um2 scan), macros [format %.1f $macro_area] um2"
puts "Floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um,\
  die [format %.3f $die_width] x [format %.3f $die_height] um,\
  utilization [format %.2f [expr {100.0 * $used_area / ($core_width * $core_height)}]]%"
