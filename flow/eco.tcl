# ============================================================================
# eco.tcl
# Hold ECO on the routed layout: delay cells, incremental route
# ============================================================================

# Environment besides the flow's: ECO_INPUT and ECO_OUTPUT (names in the
# results folder), ECO_ENDPOINTS (files of "pin slack" lines from
# eco_hold.tcl) and HOLD_TARGET_PS. Each endpoint under the target gets one
# delay cell in front of its pin, sized by what it lacks. Cells already
# placed stay where they are, so only the new cells' nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set lacking [dict create]
foreach file $::env(ECO_ENDPOINTS) {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line pin slack
    set need [expr {$::env(HOLD_TARGET_PS) - $slack}]
    if {![dict exists $lacking $pin] || [dict get $lacking $pin] < $need} {
      dict set lacking $pin $need
    }
  }
  close $handle
}

# Delay cells by what an endpoint lacks, in ps at the fast corner
set delay_cells {
  8    HB1xp67_ASAP7_75t_L
  16   HB2xp67_ASAP7_75t_L
  24   HB3xp67_ASAP7_75t_L
  1000 HB4xp67_ASAP7_75t_L
}

if {[dict size $lacking] == 0} {
  utl::info FLW 980 "ECO: no endpoint under the hold target, 0 cells added."
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

remove_fillers
global_route -start_incremental

set placed {}
foreach inst [$block getInsts] {
  lappend placed [list $inst [$inst getPlacementStatus]]
}

set added 0
set touched {}
dict for {pin need} $lacking {
  set load [get_pins -quiet $pin]
  if {$load == ""} {
    utl::warn FLW 981 "ECO: $pin is no cell pin and gets no delay cell."
    continue
  }
  foreach {limit cell} $delay_cells {
    if {$need <= $limit} {
      break
    }
  }
  set net [[sta::sta_to_db_pin $load] getNet]
  lappend touched $net
  insert_buffer -buffer_cell $cell -load_pins $load -buffer_name eco_hold_$added \
    -net_name eco_hold_net_$added
  lappend touched [[sta::sta_to_db_pin $load] getNet]
  puts [format "ECO: %s lacks %.2f ps, %s added" $pin $need $cell]
  incr added
}

# Only the new cells move in legalization
foreach entry $placed {
  lassign $entry inst status
  if {$status == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $placed {
  lassign $entry inst status
  if {$status == "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

foreach net [lsort -unique $touched] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 982 "ECO: nets are left unrouted."
}

utl::info FLW 983 "ECO: $added delay cells added on [dict size $lacking] endpoints."
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
