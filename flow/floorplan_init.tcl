# ============================================================================
# floorplan_init.tcl
# Barred cells and the outline from the netlist's area
# ============================================================================

# The floorplan step repairs timing before any step bars cells
source [file join [file dirname [info script]] dont_use.tcl]

# The core holds the standard cells as they will be after the scan swap,
# plus the macros, at the target utilization. It is a 2:1 rectangle, long
# side east-west, on the grid of rows (0.27 um) and M4 tracks (0.048 um)
# vertically and of sites (0.054 um) and M5 tracks (0.048 um) horizontally.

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
set core_area [expr {($cell_area + $scan_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]

# Round the core up to the grids
set x_grid 0.432
set y_grid 2.16
set core_width  [expr {ceil(sqrt(2.0 * $core_area) / $x_grid) * $x_grid}]
set core_height [expr {ceil($core_width / 2.0 / $y_grid) * $y_grid}]

# Pins sit on the die edge outside the core
set margin 2.16
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts "Floorplan: cells [format %.1f $cell_area] um2, $flops flops\
  (+[format %.1f $scan_area] um2 scan), macros [format %.1f $macro_area] um2"
puts "Floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um,\
  utilization [format %.1f [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]%"
