# ============================================================================
# spare_place.tcl
# Spare cell clusters on the routed release layout
# ============================================================================

# Environment besides the flow's: SPARE_RADIUS_UM (largest distance from a
# point of a cell region to its cluster's centre), SPARE_DEF (the placed
# layout for the tie net route), SPARE_NETS (the tie nets, a line each) and
# SPARE_MAP (cluster, centre and cells).

source $::env(SCRIPTS_DIR)/load.tcl
load_design spare_1_start.odb 6_final.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Master, count and short name; the tie cell comes last
set cluster_cells {
  {AOI22x1_ASAP7_75t_L  1 aoi22}
  {OAI22x1_ASAP7_75t_L  1 oai22}
  {XOR2x2_ASAP7_75t_L   1 xor2}
  {BUFx4_ASAP7_75t_L    1 buf}
  {NAND2x1_ASAP7_75t_L  2 nand2}
  {NOR2x1_ASAP7_75t_L   2 nor2}
  {AND2x2_ASAP7_75t_L   1 and2}
  {OR2x2_ASAP7_75t_L    1 or2}
  {INVx2_ASAP7_75t_L    2 inv}
  {TIELOx1_ASAP7_75t_L  1 tie}
}

# ----------------------------------------------------------------------------
# Cell regions from the rows
# ----------------------------------------------------------------------------

# Row pieces of equal extent in consecutive rows make one region. The rows
# already stop at the macros' halos, so the regions are the south half, the
# band above the macros, the gaps between macro pairs and the side channels.
set row_height 0
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set pieces [lsort -integer -index 0 [lsort -integer -index 1 $pieces]]

set open_regions [dict create]
set regions {}
foreach piece $pieces {
  lassign $piece y x0 x1 orient
  set key "$x0 $x1"
  if {[dict exists $open_regions $key] && [lindex [dict get $open_regions $key] 3] == $y} {
    lassign [dict get $open_regions $key] rx0 ry0 rx1 ry1
    dict set open_regions $key [list $rx0 $ry0 $rx1 [expr {$y + $row_height}]]
  } else {
    if {[dict exists $open_regions $key]} {
      lappend regions [dict get $open_regions $key]
    }
    dict set open_regions $key [list $x0 $y $x1 [expr {$y + $row_height}]]
  }
  dict set row_orient $y $orient
  dict lappend row_pieces $y [list $x0 $x1]
}
dict for {key region} $open_regions {
  lappend regions $region
}

# ----------------------------------------------------------------------------
# Cluster grid
# ----------------------------------------------------------------------------

# Each region gets the fewest clusters on an even grid that keep every point
# of it within the radius of a cluster's centre.
set radius [expr {$::env(SPARE_RADIUS_UM) * $dbu}]
set centres {}
foreach region [lsort -integer -index 1 [lsort -integer -index 0 $regions]] {
  lassign $region x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set best {}
  for {set ny 1} {$ny <= 20} {incr ny} {
    set half_y [expr {$height / (2.0 * $ny)}]
    if {$half_y >= $radius} {
      continue
    }
    set nx [expr {int(ceil($width / (2.0 * sqrt($radius * $radius - $half_y * $half_y))))}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  lassign $best nx ny
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend centres [list [expr {int($x0 + ($i + 0.5) * $width / $nx)}] \
                            [expr {int($y0 + ($j + 0.5) * $height / $ny)}]]
    }
  }
  utl::info FLW 1200 "SPARE: region ([expr {$x0 / $dbu}] [expr {$y0 / $dbu}]) ([expr {$x1 / $dbu}] [expr {$y1 / $dbu}]) gets $nx x $ny clusters."
}
utl::info FLW 1201 "SPARE: [llength $centres] clusters."

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Filler and decap cells give way; every other cell and every placement
# blockage, soft ones included, stays clear.
proc is_filler {inst} {
  return [string match "FILLER_*" [$inst getName]]
}

set taken [dict create]
proc take {y x0 x1} {
  global taken
  dict lappend taken $y [list $x0 $x1]
}

set fillers_by_row [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    set box [$inst getBBox]
    dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    continue
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  foreach y [dict keys $row_orient] {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

# Every release wire stays where it is, so a spare's input pin is reached
# only on an M2 track that no M2 wire or via crosses near the pin. The M2
# shapes of every net are indexed by track and by 1 um of x.
set m2_layer [[$db getTech] findLayer M2]
set m2_tracks [lsort -integer [[$block findTrackGrid $m2_layer] getGridY]]
set bucket 1000
set m2_shapes [dict create]

proc index_m2 {x0 y0 x1 y1} {
  global m2_shapes bucket
  for {set track [expr {($y0 - 8) / 9 * 9}]} {$track <= $y1 + 8} {incr track 9} {
    for {set b [expr {$x0 / $bucket}]} {$b <= $x1 / $bucket} {incr b} {
      dict lappend m2_shapes "$track,$b" [list $x0 $x1 $y0 $y1]
    }
  }
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2" && [[$via getTopLayer] getName] ne "M2"} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    index_m2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
}

# M2 track crossings of each input pin and of the tie cell's output, from
# the master's M1 shapes
proc pin_spans {master orient} {
  set spans {}
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] ne "INPUT" && ![string match "TIELO*" [$master getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M1"} {
          continue
        }
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient eq "MX"} {
          set y0 [expr {$height - [$box yMax]}]
          set y1 [expr {$height - [$box yMin]}]
        }
        lappend spans [list [$mterm getName] [$box xMin] [$box xMax] $y0 $y1]
      }
    }
  }
  return $spans
}

# Free crossings of the least reachable input pin at a place
set access_margin 90
proc least_access {master x y orient} {
  global m2_tracks m2_shapes bucket access_margin
  set free_by_pin [dict create]
  foreach span [pin_spans $master $orient] {
    lassign $span pin px0 px1 py0 py1
    if {![dict exists $free_by_pin $pin]} {
      dict set free_by_pin $pin 0
    }
    set ax0 [expr {$x + $px0 - $access_margin}]
    set ax1 [expr {$x + $px1 + $access_margin}]
    foreach track $m2_tracks {
      if {$track < $y + $py0 + 9 || $track > $y + $py1 - 9} {
        continue
      }
      set blocked 0
      set key_track [expr {$track / 9 * 9}]
      for {set b [expr {$ax0 / $bucket}]} {$b <= $ax1 / $bucket && !$blocked} {incr b} {
        if {![dict exists $m2_shapes "$key_track,$b"]} {
          continue
        }
        foreach other [dict get $m2_shapes "$key_track,$b"] {
          lassign $other ox0 ox1 oy0 oy1
          if {$ox0 < $ax1 && $ox1 > $ax0 && $oy0 < $track + 9 && $oy1 > $track - 9} {
            set blocked 1
            break
          }
        }
      }
      if {!$blocked} {
        dict incr free_by_pin $pin
      }
    }
  }
  set least 99
  dict for {pin free} $free_by_pin {
    set least [expr {min($least, $free)}]
  }
  return $least
}

# Nearest free place to a point from which every input pin has at least
# two free crossings: rows outward from the point, and in each free gap the
# site-aligned places from the nearest one.
proc nearest_place {master cx cy} {
  global taken row_orient row_pieces row_height site_width
  set width [$master getWidth]
  set reach [expr {16 * $row_height}]
  set candidates {}
  foreach y [dict keys $row_orient] {
    set dy [expr {abs($y + $row_height / 2 - $cy)}]
    if {$dy > 16 * $row_height} {
      continue
    }
    set blocked {}
    if {[dict exists $taken $y]} {
      set blocked [lsort -integer -index 0 [dict get $taken $y]]
    }
    foreach row_piece [dict get $row_pieces $y] {
      lassign $row_piece px0 px1
      set gap_start $px0
      foreach interval [concat $blocked [list [list $px1 $px1]]] {
        lassign $interval bx0 bx1
        set gap_end [expr {min($bx0, $px1)}]
        set start [expr {max($gap_start, $cx - $reach)}]
        set first [expr {$px0 + (($start - $px0 + $site_width - 1) / $site_width) * $site_width}]
        for {set x $first} {$x + $width <= $gap_end && $x <= $cx + $reach} {incr x $site_width} {
          set dx [expr {abs($x + $width / 2 - $cx)}]
          lappend candidates [list [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}] $x $y]
        }
        set gap_start [expr {max($gap_start, $bx1)}]
        if {$gap_start >= $px1} {
          break
        }
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    if {[least_access $master $x $y [dict get $row_orient $y]] >= 2} {
      return [list $x $y]
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set map [open $::env(SPARE_MAP) w]
puts $map "cluster\tx_um\ty_um\tcells"
set tie_nets {}
set spares {}
set cluster 0
foreach centre $centres {
  lassign $centre cx cy
  set members {}
  foreach entry $cluster_cells {
    lassign $entry master_name count short
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 1202 "SPARE: no master $master_name."
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set place [nearest_place $master $cx $cy]
      if {$place eq ""} {
        utl::error FLW 1203 "SPARE: no free place for $master_name near ([expr {$cx / $dbu}] [expr {$cy / $dbu}])."
      }
      lassign $place x y
      take $y $x [expr {$x + [$master getWidth]}]
      set name "spare_${cluster}_${short}"
      if {$count > 1} {
        append name "_$copy"
      }
      lappend members [list $name $master $x $y]
    }
  }

  # Fillers under the cluster go
  foreach member $members {
    lassign $member name master x y
    set x1 [expr {$x + [$master getWidth]}]
    foreach filler [dict get $fillers_by_row $y] {
      lassign $filler fx0 fx1 filler_name
      if {$fx0 < $x1 && $fx1 > $x} {
        set inst [$block findInst $filler_name]
        if {$inst ne "NULL"} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }

  set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
  lappend tie_nets [$tie_net getName]
  set names {}
  foreach member $members {
    lassign $member name master x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    lappend names [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" || ([$mterm getIoType] eq "OUTPUT" && [string match "TIELO*" [$master getName]])} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  puts $map "$cluster\t[format %.3f [expr {double($cx) / $dbu}]]\t[format %.3f [expr {double($cy) / $dbu}]]\t[join $names { }]"
  incr cluster
}
close $map

# ----------------------------------------------------------------------------
# Supplies, fill and checks
# ----------------------------------------------------------------------------

global_connect
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
utl::info FLW 1204 "SPARE: [llength $spares] spare and tie cells in $cluster clusters, [expr {[llength [$block getInsts]] - $before}] fillers added."
global_connect
check_placement -verbose

set handle [open $::env(SPARE_NETS) w]
puts $handle [join $tie_nets "\n"]
close $handle

orfs_write_db $::env(RESULTS_DIR)/spare_2_place.odb
write_def $::env(SPARE_DEF)
