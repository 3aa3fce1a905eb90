# ============================================================================
# floorplan_outline.tcl
# Speed grade 900: outline taken from release 1.2
# ============================================================================

source [file join $::env(FLOW_SCRIPTS) dont_use.tcl]

# The grade keeps release 1.2's die and core, so that it drops into the
# same place on the die. Sizing from this netlist could add a row and move
# every pin, so the outline is read from that layout's DEF: the die from
# DIEAREA, the core from the extent of its rows.

set def [open $::env(OUTLINE_DEF)]
set die  {}
set rows {}
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  }
  if {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> site x y count step]} {
    lappend rows [list $x $y [expr {$x + $count * $step}]]
  }
}
close $def
if {$die == {} || $rows == {} || ![info exists def_units]} {
  error "floorplan_outline: no DIEAREA, UNITS or ROW in $::env(OUTLINE_DEF)"
}

set row_height [expr {round(0.27 * $def_units)}]
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set core_y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] + $row_height}]

set ::env(DIE_AREA)  [join [lmap value $die {format %.3f [expr {double($value) / $def_units}]}]]
set ::env(CORE_AREA) [join [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] \
  {format %.3f [expr {double($value) / $def_units}]}]]

# Starting utilization of this netlist in the fixed core, counted as the
# release's floorplan counts it: cells after the scan swap, plus macros
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match "DFFHQN*" [$master getName]]} {
    set used_area [expr {$used_area + $::env(FLOORPLAN_SCAN_AREA)}]
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $def_units / $def_units}]

puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA) um, from $::env(OUTLINE_DEF)"
puts "Floorplan: used [format %.1f $used_area] um2, utilization\
  [format %.2f [expr {100.0 * $used_area / $core_area}]]% of the fixed core"
