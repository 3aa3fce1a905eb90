# ============================================================================
# eco1.tcl
# Engineering change 1 on the routed release layout
# ============================================================================

# Environment besides the flow's: ECO1_CONES (cells and nets written by
# eco1_cones.py), ECO1_CHAINS_IN and ECO1_CHAINS_OUT (scan chain lists),
# ECO1_FIGURES (a line of figures a step). The database is saved after each
# step under eco1_N_STEP.odb in the results folder.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_1_start.odb 6_final.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO1_CONES)

set figures [open $::env(ECO1_FIGURES) w]
proc figure {name value} {
  global figures
  puts $figures "$name\t$value"
  puts "ECO1: $name $value"
}

proc save_step {name} {
  orfs_write_db $::env(RESULTS_DIR)/$name.odb
}

figure start_instances [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Fill and the routing session
# ----------------------------------------------------------------------------

# Every filler is taken out for the legalizer and each one that no new cell
# overlaps is put back under its own name, so fill leaves only the sites
# that the new cells take.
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
# Added logic from the patched synthesis
# ----------------------------------------------------------------------------

# New registers take their scan twin at once: SDFHxN for DFFHQNxN.
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> size flavour]} {
    utl::error FLW 1100 "ECO1: $master_name has no scan twin."
  }
  return SDFHx${size}_ASAP7_75t_${flavour}
}

set new_registers {}
foreach entry $eco1_cells {
  lassign $entry name master_name
  if {[lsearch -exact $eco1_registers $name] >= 0} {
    set master_name [scan_twin $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 1101 "ECO1: no master $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst == "NULL"} {
    utl::error FLW 1102 "ECO1: $name exists already."
  }
  if {[lsearch -exact $eco1_registers $name] >= 0} {
    lappend new_registers $inst
  }
}

proc connect_pins {net pins} {
  set block [ord::get_db_block]
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] != "NULL"} {
      utl::error FLW 1103 "ECO1: $inst_name/$pin_name is connected twice."
    }
    $iterm connect $net
  }
}

foreach entry $eco1_nets {
  lassign $entry net_name pins
  connect_pins [odb::dbNet_create $block $net_name] $pins
}

# An input port's net, or behind its port buffer where it has one
proc input_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc register_output {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 1104 "ECO1: no register $name in the layout."
  }
  return [[$inst findITerm $pin] getNet]
}

foreach entry $eco1_taps {
  lassign $entry leaf pins
  if {[lindex $leaf 0] == "register"} {
    set net [register_output [lindex $leaf 1] [lindex $leaf 2]]
  } else {
    set net [input_net [lindex $leaf 1]]
  }
  connect_pins $net $pins
}

figure logic_cells [llength $eco1_cells]

# ----------------------------------------------------------------------------
# Read-data and response overlay
# ----------------------------------------------------------------------------

# The release reads 0 with SLVERR at 0x2C and 0x30, so the new counters are
# ORed into the read-data registers' inputs at those addresses, and the
# error bits of both responses are cleared there. The registers keep their
# clock gates, which open in reset and at the read or write edge.
set overlay_count 0
proc overlay_cell {master_name pins} {
  global overlay_count
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco1_overlay_$overlay_count]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block eco1_overlay_net_$overlay_count]
  [$inst findITerm Y] connect $output
  incr overlay_count
  return $output
}

# Registers by their RTL name: the layout escapes the brackets and adds
# the kind of register after a dollar sign
set register_by_name [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [lindex [split [$inst getName] {$}] 0]]
  dict lappend register_by_name $name $inst
}

proc register_named {name} {
  global register_by_name
  if {![dict exists $register_by_name $name] || [llength [dict get $register_by_name $name]] != 1} {
    utl::error FLW 1105 "ECO1: no single register $name."
  }
  return [lindex [dict get $register_by_name $name] 0]
}

proc bit_qn {word bit} {
  return [[[register_named [format {%s[%d]} $word $bit]] findITerm QN] getNet]
}

proc register_qn {name} {
  return [[[register_named $name] findITerm QN] getNet]
}

# Reset as the clock and reset unit forms it, inverted: rst_n in test mode,
# else the reset register's complement
set test_mode_net [input_net test_mode]
set not_test_mode [overlay_cell INVx1_ASAP7_75t_L [list A $test_mode_net]]
set not_reset [overlay_cell AO22x1_ASAP7_75t_L [list A1 $test_mode_net A2 [input_net rst_n] \
  B1 $not_test_mode B2 [register_qn u_clock_reset.reset_q]]]

# Address decode from the QN outputs: 0x2C and 0x30 at a load edge, out of
# reset. The response and read-data registers also hold their value through
# their data pins while their clock gate is open for another reason, so the
# overlay must act only where they load.
proc address_selects {word not_reset load} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set qn($bit) [bit_qn $word $bit]
  }
  set outer_zero [overlay_cell AND4x1_ASAP7_75t_L [list A $qn(7) B $qn(6) C $qn(1) D $qn(0)]]
  set qualified [overlay_cell AND3x1_ASAP7_75t_L [list A $outer_zero B $not_reset C $load]]
  set bits_532 [overlay_cell NOR3x1_ASAP7_75t_L [list A $qn(5) B $qn(3) C $qn(2)]]
  set bits_54 [overlay_cell NOR2x1_ASAP7_75t_L [list A $qn(5) B $qn(4)]]
  set at_2c [overlay_cell AND3x1_ASAP7_75t_L [list A $qualified B $qn(4) C $bits_532]]
  set at_30 [overlay_cell AND4x1_ASAP7_75t_L [list A $qualified B $qn(3) C $qn(2) D $bits_54]]
  return [list $at_2c $at_30]
}

# The data pin of a register moves to a new net, whose driver reads the old one
proc move_data_pin {register new_net} {
  set data [$register findITerm D]
  set old_net [$data getNet]
  $data disconnect
  $data connect $new_net
  return $old_net
}

# A read loads at the edge after its address handshake (ar_held_q), a
# write response once address and data are both held
set read_load [overlay_cell INVx1_ASAP7_75t_L [list A [register_qn u_csr.ar_held_q]]]
lassign [address_selects u_csr.read_address_q $not_reset $read_load] read_at_2c read_at_30
for {set bit 0} {$bit < 32} {incr bit} {
  set data [register_named [format {u_csr.rdata_q[%d]} $bit]]
  set validations [overlay_cell INVx1_ASAP7_75t_L [list A [bit_qn {u_csr.counter_q[7]} $bit]]]
  set unmatched [overlay_cell INVx1_ASAP7_75t_L [list A [bit_qn {u_csr.counter_q[8]} $bit]]]
  set old_net [[$data findITerm D] getNet]
  set new_net [overlay_cell AO221x1_ASAP7_75t_L \
    [list A1 $read_at_2c A2 $validations B1 $read_at_30 B2 $unmatched C $old_net]]
  move_data_pin $data $new_net
}

set read_mapped [overlay_cell NOR2x1_ASAP7_75t_L [list A $read_at_2c B $read_at_30]]
set rresp [register_named {u_csr.rresp_q[1]}]
move_data_pin $rresp [overlay_cell AND2x2_ASAP7_75t_L [list A [[$rresp findITerm D] getNet] B $read_mapped]]

set write_load [overlay_cell NOR2x1_ASAP7_75t_L [list A [register_qn u_csr.aw_held_q] B [register_qn u_csr.w_held_q]]]
lassign [address_selects u_csr.write_address_q $not_reset $write_load] write_at_2c write_at_30
set write_mapped [overlay_cell NOR2x1_ASAP7_75t_L [list A $write_at_2c B $write_at_30]]
set bresp [register_named {u_csr.bresp_q[1]}]
move_data_pin $bresp [overlay_cell AND2x2_ASAP7_75t_L [list A [[$bresp findITerm D] getNet] B $write_mapped]]

figure overlay_cells $overlay_count

set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend new_insts $inst
  }
}
figure added_cells [llength $new_insts]
save_step eco1_2_logic

# ----------------------------------------------------------------------------
# Placement beside the unit
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells that share its
# nets, repeated until every new cell has a place, and the legalizer then
# moves only the new cells into free sites.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst != $inst && [$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

set unplaced $new_insts
for {set pass 0} {[llength $unplaced] > 0 && $pass < 20} {incr pass} {
  set left {}
  set located {}
  foreach inst $unplaced {
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      lappend left $inst
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend located [list $inst [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  foreach entry $located {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  utl::error FLW 1106 "ECO1: [llength $unplaced] new cells share no net with a placed cell."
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

# Fill back where no new cell stands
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
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend boxes_by_row [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set removed_fillers {}
foreach entry $fillers {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set boxes {}
  if {[dict exists $boxes_by_row $y]} {
    set boxes [dict get $boxes_by_row $y]
  }
  if {[overlaps_new $x $y [$master getWidth] [$master getHeight] $boxes]} {
    lappend removed_fillers $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
figure fillers_removed [llength $removed_fillers]
global_connect
save_step eco1_3_place

# ----------------------------------------------------------------------------
# Scan: new flops into the nearest chains
# ----------------------------------------------------------------------------

set max_chain_flops 500
set chain_ids {}
set handle [open $::env(ECO1_CHAINS_IN) r]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\d+) (\S+) (.+)$} $line -> chain place name]} {
    continue
  }
  if {[lsearch -exact $chain_ids $chain] < 0} {
    lappend chain_ids $chain
    set chain_flops($chain) {}
  }
  switch $place {
    in      { set chain_in($chain) $name }
    out     { set chain_out($chain) $name }
    default { lappend chain_flops($chain) $name }
  }
}
close $handle

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Each new flop follows the nearest chain flop that is not a chain's last,
# so the scan_out ports keep their drivers. Its SI takes the link net of
# the flop that followed, which then reads the new QN.
set inserted 0
foreach flop $new_registers {
  set best -1
  foreach chain $chain_ids {
    if {[llength $chain_flops($chain)] >= $max_chain_flops} {
      continue
    }
    set flops $chain_flops($chain)
    for {set place 0} {$place < [llength $flops] - 1} {incr place} {
      set distance [distance $flop [$block findInst [lindex $flops $place]]]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set best_chain $chain
        set best_place $place
      }
    }
  }
  set before [$block findInst [lindex $chain_flops($best_chain) $best_place]]
  set after [$block findInst [lindex $chain_flops($best_chain) [expr {$best_place + 1}]]]
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$after findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  set chain_flops($best_chain) [linsert $chain_flops($best_chain) [expr {$best_place + 1}] [$flop getName]]
  incr inserted
}

set handle [open $::env(ECO1_CHAINS_OUT) w]
puts $handle "# chain, place in shift order, port or flop (each flop inverts its bit)"
set longest 0
foreach chain $chain_ids {
  puts $handle "$chain in $chain_in($chain)"
  set place 1
  foreach name $chain_flops($chain) {
    puts $handle "$chain $place $name"
    incr place
  }
  puts $handle "$chain out $chain_out($chain)"
  set longest [expr {max($longest, [llength $chain_flops($chain)])}]
}
close $handle
figure scan_flops_inserted $inserted
figure longest_chain $longest
save_step eco1_4_scan

# ----------------------------------------------------------------------------
# Clock: each new flop on the leaf of its nearest ungated neighbour
# ----------------------------------------------------------------------------

set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[string match "clknet_leaf_*_core_clk" [$clock_net getName]]} {
    lappend leaf_flops $inst
  }
}

set leaves_used [dict create]
foreach flop $new_registers {
  set best -1
  foreach other $leaf_flops {
    set distance [distance $flop $other]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  dict incr leaves_used [$leaf getName]
}
figure clock_leaves_used [dict size $leaves_used]
save_step eco1_5_clock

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
    puts [format "ECO1: %-5s %-22s setup %8.2f ps  hold %8.2f ps" $mode $label [worst_slack -max] [worst_slack -min]]
  }
  set_mode func
}

# Cells of the change: everything that the release did not hold, but fill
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

# Every cell and net of the release is held, so that repair sizes and
# buffers only what the change added. Nets of the release that new cells
# read are free, since the new loads may need a buffer there.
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

  # Locked as well, since repair makes room for its cells by moving others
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
save_step eco1_6_repair

# ----------------------------------------------------------------------------
# Incremental global route of every net that the change touched
# ----------------------------------------------------------------------------

# The wires of each net with a pin on a new cell go, and the session routes
# them again. Detailed routing finishes them later.
set touched [dict create]
foreach inst [changed_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND"} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
figure nets_touched [dict size $touched]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
estimate_parasitics -global_routing
report_modes "global route"

# Repair again on the global routes, which show the wires that placement
# could only estimate, and route what it changed
global_route -start_incremental
set before_repair [llength [$block getInsts]]
repair_new_paths
figure repair_cells_routed [expr {[llength [$block getInsts]] - $before_repair}]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_modes "repaired, global route"

# Cells that repair added take the change's prefix
set repair_index 0
foreach inst [changed_insts] {
  set name [$inst getName]
  if {![string match "eco1_*" $name] && [lsearch -exact $new_registers $inst] < 0} {
    $inst rename eco1_repair_$repair_index
    incr repair_index
  }
}
figure repair_cells $repair_index
figure final_instances [llength [$block getInsts]]
close $figures
save_step eco1_7_grt
