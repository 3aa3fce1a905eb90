# ============================================================================
# macro_row.tcl
# Sites of the twelve register file macros
# ============================================================================

# One row of six mirrored pairs, about 8 um below the core's north edge.
# In each pair the left macro is mirrored (MY) and the right one is not (R0),
# so that both pin edges face the shared channel between them. Banks 0 to
# 3 run west to east and bank b takes places 3b to 3b+2. Even banks order
# their macros last value, context value, metadata and odd banks metadata,
# last value, context value, so that the two metadata macros of banks 0
# and 1 (and of 2 and 3) share a pair and its channel.

set ::macro_channel_um   $::env(MACRO_CHANNEL_UM)
set ::macro_back_gap_um   2.16
set ::macro_north_gap_um  8.0

# Places on the M4 track and row grid (y) and the site and M5 track grid (x)
set ::macro_x_grid       0.432
set ::macro_y_grid       2.16

# The macro pins are 24 nm squares on the pin edge, 48 nm from the macro's
# M4 supply stripes. On the grid, a mirrored macro has its pins between the
# M3 and M5 tracks, so the router leaves them on M4 into the channel; an
# unmirrored one has an M3 and an M5 track over its pins, and the vias
# there crowd the supply stripes (over 2,000 spacing faults on M4). The
# unmirrored macros therefore sit 16 nm west of the grid, where their pins
# meet the tracks as those of the mirrored macros do.
set ::macro_pin_shift_um 0.016

# Returns {name x y orientation bank} for each macro, west to east, in um
proc macro_row_sites {} {
  global macro_channel_um macro_back_gap_um macro_north_gap_um macro_x_grid macro_y_grid
  global macro_pin_shift_um
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  set orders {{last 0 context 1 meta 2} {meta 0 last 1 context 2}}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] != "fakeregfile_128x64"} {
      continue
    }
    set name [$inst getName]
    if {![regexp {gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram_(last|context|meta)\.u_macro} $name -> bank kind]} {
      utl::error FLW 901 "Register file macro $name is not named by bank and kind."
    }
    set order [lindex $orders [expr {$bank % 2}]]
    lappend macros [list [expr {3 * $bank + [dict get $order $kind]}] $name $bank]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
  }
  if {[llength $macros] != 12} {
    utl::error FLW 902 "Expected 12 register file macros, found [llength $macros]."
  }
  set macros [lsort -integer -index 0 $macros]

  set core_llx [expr {double([$core xMin]) / $dbu}]
  set core_urx [expr {double([$core xMax]) / $dbu}]
  set core_ury [expr {double([$core yMax]) / $dbu}]

  set pair_width [expr {2 * $width + $macro_channel_um}]
  set row_width  [expr {6 * $pair_width + 5 * $macro_back_gap_um}]
  if {$row_width > $core_urx - $core_llx} {
    utl::error FLW 903 "The macro row ($row_width um) is wider than the core."
  }
  set row_x [expr {$core_llx + ($core_urx - $core_llx - $row_width) / 2.0}]
  set y [expr {round(($core_ury - $macro_north_gap_um - $height) / $macro_y_grid) * $macro_y_grid}]

  set sites {}
  foreach macro $macros {
    lassign $macro place name bank
    set pair [expr {$place / 2}]
    set left [expr {$row_x + $pair * ($pair_width + $macro_back_gap_um)}]
    if {$place % 2 == 0} {
      set x $left
      set orientation MY
    } else {
      set x [expr {$left + $width + $macro_channel_um}]
      set orientation R0
    }
    set x [expr {round($x / $macro_x_grid) * $macro_x_grid}]
    if {$orientation == "R0"} {
      set x [expr {$x - $macro_pin_shift_um}]
    }
    lappend sites [list $name $x $y $orientation $bank]
  }
  return $sites
}
