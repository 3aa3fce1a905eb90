# ============================================================================
# pdn.tcl
# Power grid from M1 to M7 with macro grids
# ============================================================================

# M1 and M2 carry the cells' rails. M5 runs vertically over the rows and,
# in each macro's own grid, over the macro, where it lands on the macro's
# M4 supply stripes. M6 ties the columns together horizontally and M7 runs
# the full height of the core to the north and south edges, where the
# supply pins sit on its ends (supply_pins.tcl).
#
# The supply enters only at those M7 ends, so the drop is set by the
# vertical path from the macro row to the north edge. M5 carries part of
# that current only between two M6 straps that it meets, and its straps
# break at each macro's grid. M6 pairs therefore sit just inside the top of
# the macro row, just above it, and just inside the north and south edges
# of the core. M6 and M7 straps (0.544 um, the widest that the layers
# allow) stay under 20% of their layer's tracks. M5 has no cap and is
# widened instead.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.672 -pitch 2.16 -offset 0.3

# M6 pairs: one just inside the south edge of the core, evenly spaced pairs
# about 7.4 um apart up to one just inside the top of the macro row, one
# just above the row, and one just inside the north edge. The row and the
# core edges are found in the database, so the pairs follow the outline.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set row_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set row_top [expr {max($row_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}

set m6_width       0.544
set m6_spacing     0.096
set m6_south       0.424
set m6_pitch_aim   7.424
set m6_below_row   1.464
set m6_above_row   1.864
set m6_below_north 1.48

set row_pair [expr {$row_top - $m6_below_row - $core_bottom}]
set m6_pitches [expr {max(1, round(($row_pair - $m6_south) / $m6_pitch_aim))}]
set m6_pitch [expr {round(($row_pair - $m6_south) / $m6_pitches / 0.004) * 0.004}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_south -number_of_straps [expr {$m6_pitches + 1}]

foreach offset [list [expr {$row_top + $m6_above_row - $core_bottom}] \
                     [expr {$core_top - $m6_below_north - $core_bottom}]] {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch 20.0 \
    -offset [format %.3f $offset] -number_of_straps 1
}
utl::info FLW 970 "M6: [expr {$m6_pitches + 3}] pairs, $m6_pitch um apart up to the macro row top at $row_top um."

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.976 -pitch 7.04 -offset 1.0 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}

# A via array as wide as the M5 strap would put a pad across 11 M3 tracks
# in every row, so the rail vias keep three cuts.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart; the rules want 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Three to four VDD and VSS pairs cross each 8.36 um macro on M5, with
# multi-cut vias down to its M4 stripes and up to M6.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}

add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.672 -pitch 2.16 -offset 0.5

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
