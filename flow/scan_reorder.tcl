# ============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf behind the tree
# ============================================================================

# Neighbours on one clock leaf net see almost no skew, so their scan link
# needs no hold buffer. Each chain keeps its flops and ports. SDFH has only
# QN, so a shifted bit is still inverted once per flop.

set block [ord::get_db_block]
set chain_file $::env(WORK_HOME)/scan_chains.txt
set max_chain_flops 450

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chain_ids {}
set file [open $chain_file r]
while {[gets $file line] >= 0} {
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
    default {
      set flop [$block findInst $name]
      if {$flop == "NULL"} {
        utl::error FLW 990 "Scan chain $chain: no instance $name."
      }
      lappend chain_flops($chain) $flop
    }
  }
}
close $file

# The load pin that carries a chain's last bit to its scan_out port,
# found by walking back through the port's buffers to the last QN net
proc scan_out_load {port_name last_flop} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set load $bterm
  set net [$bterm getNet]
  while {$net != "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] == "QN"} {
      if {$inst != $last_flop} {
        break
      }
      return $load
    }
    set load [$inst findITerm A]
    if {$load == "NULL"} {
      break
    }
    set net [$load getNet]
  }
  utl::error FLW 991 "$port_name is not driven by [$last_flop getName] through buffers."
}

# Repair before the tree can put a scan input behind a buffer or an
# inverter pair. One whose output has lost its last load goes, and so
# does the one before it.
proc remove_dead_buffers {net} {
  while {$net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match "BUF*" $master] && ![string match "INV*" $master]} {
      return
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

set links 0
set same_leaf_before 0
set same_leaf_after 0
set dead_nets {}
foreach chain $chain_ids {
  set flops $chain_flops($chain)
  if {[llength $flops] > $max_chain_flops} {
    utl::error FLW 992 "Scan chain $chain holds [llength $flops] flops, over $max_chain_flops."
  }

  # Place along the strip: up the west half by y, then down the east half
  set half [expr {[llength $flops] / 2}]
  set top [[$block getCoreArea] yMax]
  set placed {}
  set index 0
  foreach flop $flops {
    set y [lindex [$flop getLocation] 1]
    set along [expr {$index < $half ? $y : 2 * $top - $y}]
    lappend placed [list $flop $along [[$flop findITerm CLK] getNet]]
    incr index
  }

  # Leaf groups in the order the strip first reaches them
  set groups {}
  foreach entry [lsort -integer -index 1 $placed] {
    lassign $entry flop along leaf
    if {![info exists group_of($leaf)]} {
      set group_of($leaf) [llength $groups]
      lappend groups {}
    }
    lset groups $group_of($leaf) end+1 $flop
  }
  array unset group_of

  # Each flop of a group nearest to the one before it
  set order {}
  foreach group $groups {
    while {[llength $group] > 0} {
      set next 0
      if {[llength $order] > 0} {
        lassign [[lindex $order end] getLocation] x y
        set best -1
        for {set member 0} {$member < [llength $group]} {incr member} {
          lassign [[lindex $group $member] getLocation] flop_x flop_y
          set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$best < 0 || $distance < $best} {
            set best $distance
            set next $member
          }
        }
      }
      lappend order [lindex $group $next]
      set group [lreplace $group $next $next]
    }
  }

  # The reset synchronizer's first stage never drives a scan output
  set last [lindex $order end]
  if {[regexp {u_clock_reset\.u_reset_sync\.first} [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }

  # Neighbours on one leaf, before and after
  foreach {sequence counter} [list $flops same_leaf_before $order same_leaf_after] {
    for {set place 1} {$place < [llength $sequence]} {incr place} {
      set previous [[[lindex $sequence [expr {$place - 1}]] findITerm CLK] getNet]
      if {[[[lindex $sequence $place] findITerm CLK] getNet] == $previous} {
        incr $counter
      }
    }
  }
  incr links [expr {[llength $flops] - 1}]

  # Rewire: the first SI keeps the chain's input net, each later SI takes
  # the QN net before it, and the scan_out load moves to the new last flop
  set out_load [scan_out_load $chain_out($chain) [lindex $flops end]]
  set source [[[lindex $flops 0] findITerm SI] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net != $source} {
      $scan_input disconnect
      $scan_input connect $source
      lappend dead_nets [$old_net getName]
    }
    set source [[$flop findITerm QN] getNet]
  }

  # The port buffer is dont_touch from the stitch, so it is released for
  # the move of its input and held again
  if {[$out_load getNet] != $source} {
    lappend dead_nets [[$out_load getNet] getName]
    set held 0
    if {[$out_load getTypeName] == "dbITerm"} {
      set held [[$out_load getInst] isDoNotTouch]
      [$out_load getInst] setDoNotTouch 0
    }
    $out_load disconnect
    $out_load connect $source
    if {$held} {
      [$out_load getInst] setDoNotTouch 1
    }
  }
  set chain_flops($chain) $order
}

# Nets are looked up by name, since one walk can remove the net of another
foreach name [lsort -unique $dead_nets] {
  remove_dead_buffers [$block findNet $name]
}

# ----------------------------------------------------------------------------
# Chain list for the scan shift simulation
# ----------------------------------------------------------------------------

set file [open $chain_file w]
puts $file "# chain, place in shift order, port or flop (each flop inverts its bit)"
foreach chain $chain_ids {
  puts $file "$chain in $chain_in($chain)"
  set place 0
  foreach flop $chain_flops($chain) {
    puts $file "$chain [incr place] [$flop getName]"
  }
  puts $file "$chain out $chain_out($chain)"
}
close $file

utl::info FLW 993 "Scan reorder: $same_leaf_after of $links links on one clock leaf, $same_leaf_before before."
