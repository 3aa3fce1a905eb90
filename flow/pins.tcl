# ============================================================================
# pins.tcl
# Port placement by interface and edge
# ============================================================================

# Each interface sits on the edge of the unit that serves it: lookup west,
# early write north above its bank, validation and flush east, AXI and test
# south, and clock and reset at the southwest corner. Pins are fixed on M4
# (west and east) and M5 (north and south); M6 and M7 keep their tracks for
# the grid and the wires over the macros.

source [file join [file dirname [info script]] macro_row.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set ::die_urx [expr {double([$die xMax]) / $dbu}]
set ::die_ury [expr {double([$die yMax]) / $dbu}]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]

# Bits of a port in index order, or the port itself
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name == $name} {
      return [list $name]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {$bits == {}} {
    utl::error FLW 911 "Port $name not found."
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Bits from..to of a port
proc port_slice {name from count} {
  return [lrange [port_bits $name] $from [expr {$from + $count - 1}]]
}

# Pins spread evenly along one edge between two positions (um)
proc place_edge_pins {pins edge from to} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    switch $edge {
      west  { place_pin -pin_name $pin -layer M4 -location [list 0 $position] -pin_size {0.4 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer M4 -location [list $::die_urx $position] -pin_size {0.4 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer M5 -location [list $position 0] -pin_size {0.024 0.4} -force_to_die_boundary }
      north { place_pin -pin_name $pin -layer M5 -location [list $position $::die_ury] -pin_size {0.024 0.4} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

set sites [macro_row_sites]
set macro_bottom [lindex $sites 0 2]

# ----------------------------------------------------------------------------
# Southwest corner: clock, reset and AXI phase
# ----------------------------------------------------------------------------

place_edge_pins {core_clk rst_n axi_phase} south $core_llx [expr {$core_llx + 3.0}]

# ----------------------------------------------------------------------------
# West: lookup, lane by lane, below the macro row
# ----------------------------------------------------------------------------

set lookup_pins [port_bits lk_ready]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend lookup_pins {*}[port_slice lk_valid $lane 1]
  lappend lookup_pins {*}[port_slice lk_pc   [expr {46 * $lane}] 46]
  lappend lookup_pins {*}[port_slice lk_ghist [expr {16 * $lane}] 16]
  lappend lookup_pins {*}[port_slice lk_ptag [expr {8 * $lane}] 8]
  lappend lookup_pins {*}[port_slice lk_rob  [expr {9 * $lane}] 9]
}
place_edge_pins [lreverse $lookup_pins] west [expr {$core_lly + 4.0}] [expr {$macro_bottom - 1.0}]

# ----------------------------------------------------------------------------
# North: early write port b above bank b
# ----------------------------------------------------------------------------

for {set bank 0} {$bank < 4} {incr bank} {
  set bank_sites [lrange $sites [expr {3 * $bank}] [expr {3 * $bank + 2}]]
  set west [lindex $bank_sites 0 1]
  set east [expr {[lindex $bank_sites 2 1] + 8.36}]
  set pins [port_slice ew_valid $bank 1]
  lappend pins {*}[port_slice ew_ptag  [expr {8 * $bank}] 8]
  lappend pins {*}[port_slice ew_value [expr {64 * $bank}] 64]
  place_edge_pins $pins north $west $east
}

# ----------------------------------------------------------------------------
# East: validation in and flush out, below the macro row
# ----------------------------------------------------------------------------

set validation_pins {}
for {set port 0} {$port < 3} {incr port} {
  lappend validation_pins {*}[port_slice vl_valid $port 1]
  lappend validation_pins {*}[port_slice vl_rob   [expr {9 * $port}] 9]
  lappend validation_pins {*}[port_slice vl_value [expr {64 * $port}] 64]
}
lappend validation_pins {*}[port_bits vl_squash_valid] {*}[port_bits vl_squash_rob]
lappend validation_pins {*}[port_bits vl_retire_valid] {*}[port_bits vl_retire_rob]
lappend validation_pins {*}[port_bits fl_valid] {*}[port_bits fl_rob]
place_edge_pins [lreverse $validation_pins] east [expr {$core_lly + 2.0}] [expr {$macro_bottom - 1.0}]

# ----------------------------------------------------------------------------
# South: AXI4-Lite in the middle, test controls beside it
# ----------------------------------------------------------------------------

set axi_pins {}
foreach name {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata
              s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready
              s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp} {
  lappend axi_pins {*}[port_bits $name]
}
set core_width [expr {$core_urx - $core_llx}]
set axi_west [expr {$core_llx + 0.35 * $core_width}]
set axi_east [expr {$core_llx + 0.65 * $core_width}]
place_edge_pins $axi_pins south $axi_west $axi_east
place_edge_pins {test_mode scan_en} south [expr {$axi_west - 2.0}] $axi_west

# Chain c runs up the west half of strip c and back down its east half, so
# its input and output sit at the foot of that strip.
set scan_inputs  [port_bits scan_in]
set scan_outputs [port_bits scan_out]
set chains [llength $scan_inputs]
set strip [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set west [expr {$core_llx + $chain * $strip}]
  place_edge_pins [list [lindex $scan_inputs $chain]] south $west [expr {$west + $strip / 2.0}]
  place_edge_pins [list [lindex $scan_outputs $chain]] south [expr {$west + $strip / 2.0}] [expr {$west + $strip}]
}
