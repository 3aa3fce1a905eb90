# ============================================================================
# tapcell.tcl
# Rows cut around the macros, taps and end caps
# ============================================================================

# Rows keep a small halo to the macros so that their pin edges stay free for
# access on M4. The gap between the backs of two pairs holds no logic: it is
# blocked, and its row pieces are too short to keep. Every other row piece,
# the pin channels and the ends of the macro row included, gets an end cap
# tap at each end and taps every 25 um; a piece without one is an error,
# since its cells would lie out of reach of a well tap.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Blockages between the backs of the pairs and in the pin channels
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
set macros [lsort -integer -index 0 $macros]
set channel_mouth_um 4.0
for {set index 1} {$index < [llength $macros]} {incr index} {
  lassign [lindex $macros [expr {$index - 1}]] west_llx west_lly west_urx west_ury west_orient
  lassign [lindex $macros $index] east_llx east_lly east_urx east_ury east_orient
  if {$west_orient == "R0" && $east_orient == "MY"} {
    create_blockage -region [list \
      [expr {double($west_urx) / $dbu}] [expr {double($west_lly) / $dbu - $halo_y}] \
      [expr {double($east_llx) / $dbu}] [expr {double($west_ury) / $dbu + $halo_y}]]
  }

  # The pins of both macros of a pair enter their channel on M4, and the
  # channel's wires leave it at its mouth. A soft blockage keeps global
  # placement out of the band below the mouth, so that the logic does not
  # crowd it; repair and legalization may still place cells there.
  if {$west_orient == "MY" && $east_orient == "R0"} {
    create_blockage -soft -region [list \
      [expr {double($west_urx) / $dbu - $channel_mouth_um}] [expr {double($west_lly) / $dbu - $channel_mouth_um}] \
      [expr {double($east_llx) / $dbu + $channel_mouth_um}] [expr {double($west_lly) / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width 3.0

# Every row piece must hold a tap
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(TAP_CELL_NAME)} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
if {$untapped > 0} {
  utl::error FLW 931 "$untapped row pieces have no tap."
}
utl::info FLW 930 "[llength [$block getRows]] row pieces, each with a tap."
