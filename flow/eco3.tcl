# ============================================================================
# eco3.tcl
# Engineering change 3: retirement kill in each bank
# ============================================================================

# Environment besides the flow's: ECO3_FIGURES (a line of figures a step).
# The database is saved after each step under eco3_N_STEP.odb in the
# results folder.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco3_1_start.odb 6_final.sdc

set db    [ord::get_db]
set block [ord::get_db_block]

# The start was read back from DEF, which keeps no supply connection rules,
# so the new cells and the fillers put back would stay off the rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set figures [open $::env(ECO3_FIGURES) w]
proc figure {name value} {
  global figures
  puts $figures "$name\t$value"
  puts "ECO3: $name $value"
}

proc save_step {name} {
  orfs_write_db $::env(RESULTS_DIR)/$name.odb
}

figure start_instances [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Fill and the routing session
# ----------------------------------------------------------------------------

# Every filler is taken out for the legalizer, and each one that no new
# cell overlaps is put back under its own name and in its own place.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match "FILLER_*" [$inst getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
figure start_fillers [llength $fillers]
global_route -start_incremental

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Registers by their RTL name
# ----------------------------------------------------------------------------

# The layout escapes the brackets and adds the kind of register after a
# dollar sign. Every flop has only QN.
set register_by_name [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [lindex [split [$inst getName] {$}] 0]]
  dict lappend register_by_name $name $inst
}

proc register_named {name} {
  global register_by_name
  if {![dict exists $register_by_name $name] || [llength [dict get $register_by_name $name]] != 1} {
    utl::error FLW 1300 "ECO3: no single register $name."
  }
  return [lindex [dict get $register_by_name $name] 0]
}

proc register_qn {name} {
  return [[[register_named $name] findITerm QN] getNet]
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set cell_count 0
set bank_cells [dict create]

# A new cell of the current bank, whose output drives a new net
proc add_cell {master_name pins} {
  global cell_count bank_cells current_bank
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 1301 "ECO3: no master $master_name."
  }
  set inst [odb::dbInst_create $block $master eco3_cell_$cell_count]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block eco3_net_$cell_count]
  [$inst findITerm Y] connect $output
  dict lappend bank_cells $current_bank $inst
  incr cell_count
  return $output
}

# ----------------------------------------------------------------------------
# Age compare against the retirement
# ----------------------------------------------------------------------------

# The flops give complements, so with x = ~retire_rob and y = ~rob the
# difference rob - retire_rob equals x - y. Its bit 8, set when the lookup
# is older than the retirement, is x8 ^ y8 ^ (x[7:0] < y[7:0]), and the
# less-than is a generate and equal tree over the low 8 bits.
proc retire_compare {rob_qn retire_qn retire_true} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set generate($bit) [add_cell AND2x2_ASAP7_75t_L [list A [lindex $retire_true $bit] B [lindex $rob_qn $bit]]]
    if {$bit > 0} {
      set equal($bit) [add_cell XNOR2x1_ASAP7_75t_L [list A [lindex $retire_qn $bit] B [lindex $rob_qn $bit]]]
    }
  }

  # Pairs, then fours, then all eight
  foreach {high low} {7 6 5 4 3 2 1 0} {
    set pair_generate($high) [add_cell AO21x1_ASAP7_75t_L [list A1 $equal($high) A2 $generate($low) B $generate($high)]]
    if {$low > 0} {
      set pair_equal($high) [add_cell AND2x2_ASAP7_75t_L [list A $equal($high) B $equal($low)]]
    }
  }
  set upper_generate [add_cell AO21x1_ASAP7_75t_L [list A1 $pair_equal(7) A2 $pair_generate(5) B $pair_generate(7)]]
  set upper_equal [add_cell AND2x2_ASAP7_75t_L [list A $pair_equal(7) B $pair_equal(5)]]
  set lower_generate [add_cell AO21x1_ASAP7_75t_L [list A1 $pair_equal(3) A2 $pair_generate(1) B $pair_generate(3)]]
  set less [add_cell AO21x1_ASAP7_75t_L [list A1 $upper_equal A2 $lower_generate B $upper_generate]]

  set sign_bits [add_cell XOR2x1_ASAP7_75t_L [list A [lindex $retire_qn 8] B [lindex $rob_qn 8]]]
  return [list $sign_bits $less]
}

# ----------------------------------------------------------------------------
# Retirement kill of stages 1 and 2
# ----------------------------------------------------------------------------

# Stage 1: valid_2 loads valid_1 && !kill_1, so its data pin takes the old
# data AND (retire_valid low OR rob_1 at or younger than the retirement).
# Stage 2: valid_2 is read only as valid_2 && !kill_2, so every reader of
# its QN but the scan chain reads QN OR (retire_valid AND rob_2 older).
set retire_qn {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend retire_qn [register_qn [format {u_validate.retire_rob[%d]} $bit]]
}
set retire_valid_qn [register_qn u_validate.retire_valid]

# The scan successor reads QN directly or through hold buffers, and must
# keep the plain QN, or the chain would shift the killed value
proc scan_link {iterm} {
  if {[[$iterm getMTerm] getName] == "SI"} {
    return 1
  }
  set master [[$iterm getInst] getMaster]
  if {![string match "BUF*" [$master getName]] && ![string match "HB*" [$master getName]]} {
    return 0
  }
  set output [[[$iterm getInst] findITerm Y] getNet]
  set scan 0
  set functional 0
  foreach load [$output getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {[scan_link $load]} {
      incr scan
    } else {
      incr functional
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    incr scan
  }
  if {$scan > 0 && $functional > 0} {
    utl::error FLW 1304 "ECO3: buffer [[$iterm getInst] getName] feeds both the scan chain and logic."
  }
  return [expr {$scan > 0}]
}

set moved_loads 0
for {set bank 0} {$bank < 4} {incr bank} {
  set current_bank $bank
  set unit [format {gen_bank[%d].u_bank} $bank]

  set retire_true {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend retire_true [add_cell INVx1_ASAP7_75t_L [list A [lindex $retire_qn $bit]]]
  }
  set retire_valid [add_cell INVx1_ASAP7_75t_L [list A $retire_valid_qn]]

  foreach stage {1 2} {
    set rob_qn {}
    for {set bit 0} {$bit < 9} {incr bit} {
      lappend rob_qn [register_qn [format {%s.rob_%d[%d]} $unit $stage $bit]]
    }
    lassign [retire_compare $rob_qn $retire_qn $retire_true] sign_bits less

    set valid_2 [register_named $unit.valid_2]
    if {$stage == 1} {
      set at_or_younger [add_cell XNOR2x1_ASAP7_75t_L [list A $sign_bits B $less]]
      set data [$valid_2 findITerm D]
      set old_data [$data getNet]
      $data disconnect
      set new_data [add_cell OA21x2_ASAP7_75t_L [list A1 $retire_valid_qn A2 $at_or_younger B $old_data]]
      $data connect $new_data
    } else {
      set older [add_cell XOR2x1_ASAP7_75t_L [list A $sign_bits B $less]]
      set valid_qn [[$valid_2 findITerm QN] getNet]
      set readers {}
      foreach iterm [$valid_qn getITerms] {
        if {[$iterm isOutputSignal] || [scan_link $iterm]} {
          continue
        }
        lappend readers $iterm
      }
      if {[llength $readers] == 0} {
        utl::error FLW 1302 "ECO3: $unit.valid_2 has no reader besides the scan chain."
      }
      set killed_qn [add_cell AO21x1_ASAP7_75t_L [list A1 $retire_valid A2 $older B $valid_qn]]
      foreach iterm $readers {
        $iterm disconnect
        $iterm connect $killed_qn
        incr moved_loads
      }
    }
  }
}
figure logic_cells $cell_count
figure readers_moved $moved_loads
save_step eco3_2_logic

# ----------------------------------------------------------------------------
# Placement beside each bank
# ----------------------------------------------------------------------------

# A bank's new cells start at the centre of its stage registers, and the
# legalizer then moves only the new cells into free sites. The retirement
# registers stay where they are, so the repair below buffers their wires.
proc bank_centre {bank} {
  global register_by_name
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {name insts} $register_by_name {
    if {![string match [format {gen_bank\[%d\].u_bank.rob_[12]\[*} $bank] $name] &&
        ![string match [format {gen_bank\[%d\].u_bank.valid_[12]} $bank] $name]} {
      continue
    }
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count != 20} {
    utl::error FLW 1303 "ECO3: bank $bank has $count stage registers, not 20."
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set new_insts {}
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [bank_centre $bank] x y
  figure bank_${bank}_centre_um "[format %.2f [expr {$x / 1000.0}]] [format %.2f [expr {$y / 1000.0}]]"
  foreach inst [dict get $bank_cells $bank] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
  }
}

proc lock_all_but {insts} {
  set keep [dict create]
  foreach inst $insts {
    dict set keep $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $keep $inst] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_all_but $new_insts]
detailed_placement
unlock $locked
check_placement

set largest 0
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [bank_centre $bank] x y
  foreach inst [dict get $bank_cells $bank] {
    lassign [$inst getLocation] cell_x cell_y
    set largest [expr {max($largest, abs($cell_x - $x) + abs($cell_y - $y))}]
  }
}
figure largest_move_um [format %.2f [expr {$largest / 1000.0}]]
save_step eco3_3_place

# ----------------------------------------------------------------------------
# Repair of the new cells' paths in both modes
# ----------------------------------------------------------------------------

# The modes as the flow's global-route step sets them
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_input_delay -min -10 {*}[at_mean_arrival scan_clk] [all_inputs -no_clocks]
set_mode func

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

proc report_modes {label} {
  foreach mode {func shift} {
    set_mode $mode
    puts [format "ECO3: %-5s %-22s setup %8.2f ps  hold %8.2f ps" $mode $label [worst_slack -max] [worst_slack -min]]
  }
  set_mode func
}

# Cells of the change: everything that the start did not hold, but fill
proc changed_insts {} {
  global existing
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $existing [$inst getName]] && ![string match "FILLER_*" [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Every cell and net of the start is held, and locked, so that repair
# sizes and buffers only what the change added. Nets of the start that new
# cells read are free, since the new loads may need a buffer there.
proc repair_new_paths {} {
  global existing
  set block [ord::get_db_block]
  set free_nets [dict create]
  foreach inst [changed_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
        dict set free_nets $net 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $free_nets $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }

  set locked [lock_all_but [changed_insts]]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
  foreach mode {func shift} {
    set_mode $mode
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
  }
  set_mode func

  foreach object $held {
    $object setDoNotTouch 0
  }

  detailed_placement
  unlock $locked
  check_placement
}

estimate_parasitics -placement
report_modes "placed"
set before_repair [llength [$block getInsts]]
repair_new_paths
figure repair_cells_placed [expr {[llength [$block getInsts]] - $before_repair}]
report_modes "repaired, placed"
report_checks -path_delay max -through [get_nets eco3_net_*] -format end -group_path_count 5
save_step eco3_4_repair

# ----------------------------------------------------------------------------
# Incremental global route of every net that the change touched
# ----------------------------------------------------------------------------

# The wires of each net with a pin on a new cell go, and the session routes
# them again. Detailed routing finishes them later.
proc touched_nets {} {
  set touched [dict create]
  foreach inst [changed_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND"} {
        dict set touched $net 1
      }
    }
  }
  return [dict keys $touched]
}

foreach net [touched_nets] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
figure nets_touched [llength [touched_nets]]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco3_congestion.rpt
estimate_parasitics -global_routing
report_modes "global route"

# Repair again on the global routes, which show the wires that placement
# could only estimate, and route what it changed
global_route -start_incremental
set before_repair [llength [$block getInsts]]
repair_new_paths
figure repair_cells_routed [expr {[llength [$block getInsts]] - $before_repair}]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco3_congestion_repaired.rpt
estimate_parasitics -global_routing
report_modes "repaired, global route"
report_checks -path_delay max -through [get_nets eco3_net_*] -format end -group_path_count 5
report_checks -path_delay min -through [get_nets eco3_net_*] -format end -group_path_count 5

# Cells that repair added take the change's prefix
set repair_index 0
foreach inst [changed_insts] {
  if {![string match "eco3_*" [$inst getName]]} {
    $inst rename eco3_repair_$repair_index
    incr repair_index
  }
}
figure repair_cells $repair_index

# ----------------------------------------------------------------------------
# Fill back where no new cell stands
# ----------------------------------------------------------------------------

proc overlaps_new {x y width height boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 1
    }
  }
  return 0
}

set boxes_by_row [dict create]
foreach inst [changed_insts] {
  set box [$inst getBBox]
  dict lappend boxes_by_row [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fillers 0
foreach entry $fillers {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set boxes {}
  if {[dict exists $boxes_by_row $y]} {
    set boxes [dict get $boxes_by_row $y]
  }
  if {[overlaps_new $x $y [$master getWidth] [$master getHeight] $boxes]} {
    incr removed_fillers
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
figure fillers_removed $removed_fillers
global_connect

figure final_instances [llength [$block getInsts]]
close $figures
save_step eco3_5_grt
