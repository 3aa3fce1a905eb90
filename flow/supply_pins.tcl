# ============================================================================
# supply_pins.tcl
# Supply pins at the M7 strap ends
# ============================================================================

# The supply enters only where the M7 straps meet the north and south die
# edges. The grid generator may already have put pins there; each strap end
# that has none gets one, 1 um long, and a supply pin anywhere else is an
# error.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [$tech findLayer M7]
set length [expr {round(1.0 * $dbu)}]

foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial

  # Pins already there
  set pin_boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set on_edge [expr {[$box yMax] == [$die yMax] || [$box yMin] == [$die yMin]}]
      if {[$box getTechLayer] != $m7 || !$on_edge} {
        utl::error FLW 942 "$net_name has a supply pin off the M7 strap ends."
      }
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Strap ends on the north and south edges
  set ends 0
  set added 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] != $m7} {
        continue
      }
      set strap_ends {}
      if {[$wire yMax] == [$die yMax]} {
        lappend strap_ends [list [expr {[$die yMax] - $length}] [$die yMax]]
      }
      if {[$wire yMin] == [$die yMin]} {
        lappend strap_ends [list [$die yMin] [expr {[$die yMin] + $length}]]
      }
      foreach end $strap_ends {
        lassign $end y1 y2
        incr ends
        set covered 0
        foreach box $pin_boxes {
          lassign $box llx lly urx ury
          if {$llx < [$wire xMax] && $urx > [$wire xMin] && $lly < $y2 && $ury > $y1} {
            set covered 1
          }
        }
        if {!$covered} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $m7 [$wire xMin] $y1 [$wire xMax] $y2
          $pin setPlacementStatus FIRM
          incr added
        }
      }
    }
  }
  if {$ends == 0} {
    utl::error FLW 941 "$net_name has no M7 strap reaching the north or south edge."
  }
  utl::info FLW 940 "$net_name: $ends M7 strap ends with supply pins, $added added here."
}

write_def $::env(FLOW_DEF_DIR)/3_floorplan.def
write_db  $::env(FLOW_DEF_DIR)/3_floorplan.odb
