# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

# The core is cut into as many vertical strips as there are scan_in ports,
# each with the same number of flops. Chain c runs up the west half of strip
# c and back down its east half, from scan_in[c] to scan_out[c] at the foot
# of the strip. SDFH has only QN, so each flop inverts what it passes on: a
# bit shifted in arrives at scan_out inverted once per flop it passed. The
# chains and their order are written to scan_chains.txt, a flop a line.

set block [ord::get_db_block]
set def_dir $::env(FLOW_DEF_DIR)
set max_chain_flops 450

write_def $def_dir/4_global_place.def
write_db  $def_dir/4_global_place.odb

# Port bits of a bus in index order
proc scan_ports {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  set bterms {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend bterms [lindex $bit 1]
  }
  return $bterms
}

# The net that a flop's QN drives, made if the flop had no reader
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The driving instance of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set scan_inputs  [scan_ports scan_in]
set scan_outputs [scan_ports scan_out]
set chains [llength $scan_inputs]
if {$chains == 0 || $chains != [llength $scan_outputs]} {
  utl::error FLW 951 "Found $chains scan_in and [llength $scan_outputs] scan_out ports."
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
set per_chain [expr {int(ceil(double($flop_count) / $chains))}]
if {$per_chain > $max_chain_flops} {
  utl::error FLW 952 "$flop_count flops in $chains chains need $per_chain a chain, over $max_chain_flops."
}

set flops [lsort -integer -index 1 $flops]
set chain_flops {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {($flop_count - $start) / ($chains - $chain)}]
  set strip [lrange $flops $start [expr {$start + $size - 1}]]
  set start [expr {$start + $size}]

  set half [expr {$size / 2}]
  set up   [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order {}
  foreach flop [concat $up $down] {
    lappend order [lindex $flop 0]
  }

  # The reset synchronizer's first stage may meet a metastable value, so it
  # never drives a scan output directly.
  set last [lindex $order end]
  if {[regexp {u_clock_reset\.u_reset_sync\.first} [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  lappend chain_flops $order
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0

set report [open $::env(WORK_HOME)/scan_chains.txt w]
puts $report "# chain, place in shift order, port or flop (each flop inverts its bit)"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_flops $chain]

  # Input: the port's net, or the net after its port buffer
  set scan_in [lindex $scan_inputs $chain]
  set source [$scan_in getNet]
  if {$source == "NULL"} {
    set source [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $source
  }
  foreach iterm [$source getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "BUF*" [[$buffer getMaster] getName]]} {
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          set source [$output getNet]
        }
      }
    }
  }

  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [output_net $flop]
  }

  # Output: the port buffer takes the last flop, or the port does
  set scan_out [lindex $scan_outputs $chain]
  set port_net [$scan_out getNet]
  set driver NULL
  if {$port_net != "NULL"} {
    set driver [net_driver $port_net]
  }
  if {$driver != "NULL" && [string match "BUF*" [[$driver getMaster] getName]]} {
    set buffer_input [$driver findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $source
  } else {
    # A tied output gets no port buffer from the flow, and every port that
    # switches needs one: the last flop drives the port through a buffer
    # placed at the pin.
    set old_net $port_net
    if {$port_net != "NULL"} {
      $scan_out disconnect
    }
    set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
    set buffered [odb::dbNet_create $block scan_out_port_$chain]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $buffered
    $scan_out connect $buffered
    set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [$core yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr port_buffers
  }

  # Tie cell that held the output low
  if {$old_net != "NULL" && $old_net != $source} {
    set tie [net_driver $old_net]
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      if {$tie != "NULL" && [string match "TIE*" [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts $report "$chain in [$scan_in getName]"
  set position 0
  foreach flop $order {
    puts $report "$chain [incr position] [$flop getName]"
  }
  puts $report "$chain out [$scan_out getName]"
}
close $report

# Supplies of the new port buffers
global_connect

utl::info FLW 950 "Scan: $flop_count flops stitched into $chains chains of at most $per_chain,\
  $port_buffers scan outputs given a port buffer."

write_def $def_dir/5_stitched.def
write_db  $def_dir/5_stitched.odb
