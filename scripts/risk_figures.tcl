# ============================================================================
# risk_figures.tcl
# Layout figures for the integration notes and risks
# ============================================================================

# Environment: PLATFORM_DIR, SEQ_DIR, DESIGN_DEF, SPEF, CORNER (slow or
# fast), RUN and FIGURES. At the slow corner also RECORD (the sign-off run's
# report.json), POWER_TABLE (its power/instances.tsv) and CONGESTION (the
# global route's congestion report). Run from the project root, since the
# constraints source files by relative path. The figures are written, not
# judged: the script stops only where an input cannot be read.

# The session runs in openroad on the DEF, as sign-off's does. The router's
# own timer takes a reference pin's early latency for the required time of
# an output delay, which put the output ports' setup slack about 33 ps under
# sign-off's. SEQ_DIR holds the sequential libraries without the conditions
# on the clock gates' clock arcs, as for the views' timing check.

source [file join [file dirname [info script]] .. flow views_libraries.tcl]

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the environment variable $name is not set"
  }
  return $::env($name)
}

proc readable {name} {
  set path [required $name]
  if {![file readable $path] || [file size $path] == 0} {
    error "$name names $path, which cannot be read or is empty"
  }
  return $path
}

proc line {args} {
  puts $::figures [format {*}$args]
}

proc heading {text} {
  puts "risk figures: $text, [expr {([clock milliseconds] - $::started) / 1000.0}] s"
  puts $::figures ""
  puts $::figures $text
  puts $::figures [string repeat - [string length $text]]
}

proc um {dbu_value} {
  expr {double($dbu_value) / $::dbu}
}

proc x_centre {box} {
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc y_centre {box} {
  expr {([$box yMin] + [$box yMax]) / 2}
}

set started [clock milliseconds]
set corner [required CORNER]
set run [required RUN]
set platform [readable PLATFORM_DIR]
set seq_dir [readable SEQ_DIR]
set def_path [readable DESIGN_DEF]
set spef_path [readable SPEF]
if {$corner eq "slow"} {
  set record_path [readable RECORD]
  set table_path [readable POWER_TABLE]
  set congestion_path [readable CONGESTION]
}

read_corner_liberty $platform $corner $seq_dir
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def_path

# The parasitics are read before the constraints, so that the port budgets
# take the mean clock arrival on the routed wires, and again after them,
# since the timer keeps the reduced wire models of the first reading and a
# later set_load would not reach them.
read_spef $spef_path
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_path

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set figures [open [required FIGURES] w]
line "Layout figures of run %s, corner %s, mode func" $run $corner
line "layout      %s" $def_path
line "parasitics  %s" $spef_path

# ============================================================================
# Port slack by group
# ============================================================================

# Each port's slack is that of the worst path through it, setup and hold.
# scan_en and test_mode are held at 0 in this mode and have no path.
set port_groups {
  lk_*       in  {lk_valid* lk_pc* lk_ghist* lk_ptag* lk_rob*}
  lk_ready   out {lk_ready}
  ew_*       out {ew_valid* ew_ptag* ew_value*}
  axi_phase  out {axi_phase}
  vl_*       in  {vl_*}
  fl_*       out {fl_*}
  s_axi_*    in  {s_axi_*}
  s_axi_*    out {s_axi_*}
  scan_in    in  {scan_in*}
  scan_out   out {scan_out*}
  rst_n      in  {rst_n}
}

heading "Port slack by group (ps)"
line "%-10s %-4s %6s %9s  %-22s %9s  %-22s" group dir ports setup "worst setup port" hold "worst hold port"
foreach {group direction patterns} $port_groups {
  if {$direction eq "in"} {
    set ports [get_ports -quiet $patterns -filter "direction == input"]
  } else {
    set ports [get_ports -quiet $patterns -filter "direction == output"]
  }
  if {[llength $ports] == 0} {
    error "no $direction port matches $patterns"
  }
  set worst [dict create setup {} hold {}]
  set worst_port [dict create setup - hold -]
  foreach port $ports {
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $port $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
        dict set worst_port $check [get_full_name $port]
      }
    }
  }
  set shown {}
  foreach check {setup hold} {
    set slack [dict get $worst $check]
    lappend shown [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}] [dict get $worst_port $check]
  }
  line "%-10s %-4s %6d %9s  %-22s %9s  %-22s" $group $direction [llength $ports] {*}$shown
}

if {$corner ne "slow"} {
  close $figures
  exit 0
}

# ============================================================================
# Pins by edge, layer and interface
# ============================================================================

proc interface_of {name} {
  foreach {pattern interface} {lk_* lk_* ew_* ew_* vl_* vl_* fl_* fl_* s_axi_* s_axi_* scan_* test
                               test_mode test core_clk clock rst_n clock axi_phase clock} {
    if {[string match $pattern $name]} {
      return $interface
    }
  }
  return other
}

set pin_groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set position [y_centre $box]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position [y_centre $box]
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set position [x_centre $box]
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position [x_centre $box]
      } else {
        error "pin [$bterm getName] does not touch the die edge"
      }
      dict lappend pin_groups [list $edge $layer [interface_of [$bterm getName]]] $position
    }
  }
}

heading "Signal pins by edge, layer and interface"
line "%-6s %-5s %-9s %5s %10s %10s %10s %10s" edge layer interface pins "from um" "to um" "min pitch" "mean pitch"
foreach edge {west north east south} {
  foreach key [lsort [dict keys $pin_groups [list $edge *]]] {
    set positions [lsort -integer [dict get $pin_groups $key]]
    set count [llength $positions]
    set min_pitch 0
    for {set index 1} {$index < $count} {incr index} {
      set pitch [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
      if {$index == 1 || $pitch < $min_pitch} {
        set min_pitch $pitch
      }
    }
    set first [um [lindex $positions 0]]
    set last [um [lindex $positions end]]
    set mean_pitch [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
    line "%-6s %-5s %-9s %5d %10.3f %10.3f %10.3f %10.3f" {*}$key $count $first $last [um $min_pitch] $mean_pitch
  }
}
line "Positions are pin centres along the edge, from the die's southwest corner."

# ============================================================================
# Queue cells: registers and the cones of their logic
# ============================================================================

proc is_sequential {master} {
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

proc cell_class {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return [expr {[is_sequential $master] ? "sequential" : "logic"}]
  }
  return physical
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set queue_registers [dict create]
foreach inst [$block getInsts] {
  if {[string match "u_queue.*" [$inst getName]] && [cell_class $inst] eq "sequential"} {
    dict set queue_registers [$inst getName] $inst
  }
}
if {[dict size $queue_registers] == 0} {
  error "no register named u_queue.* in $def_path"
}

# Write side: the logic that reaches a queue register's data pin, back to
# the registers, macros and ports that launch it
set fan_in [dict create]
set frontier {}
dict for {name inst} $queue_registers {
  set iterm [$inst findITerm D]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend frontier [$iterm getNet]
  }
}
set seen_nets [dict create]
for {set next 0} {$next < [llength $frontier]} {incr next} {
  set net [lindex $frontier $next]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[cell_class $driver] ne "logic" || [dict exists $fan_in [$driver getName]]} {
      continue
    }
    dict set fan_in [$driver getName] $driver
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend frontier [$input getNet]
      }
    }
  }
}

# Read side: the logic that a queue register's output reaches, up to the
# next registers, macros and ports. Cells that reach only scan inputs (the
# chain links) are left out.
set loads_of [dict create]
set frontier {}
dict for {name inst} $queue_registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
set seen_nets [dict create]
set functional [dict create]
for {set next 0} {$next < [llength $frontier]} {incr next} {
  set net [lindex $frontier $next]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$driver eq ""} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    dict set functional $driver 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[cell_class $load] ne "logic"} {
      if {[[$iterm getMTerm] getName] ni {SI SE}} {
        dict set functional $driver 1
      }
      continue
    }
    dict lappend loads_of $driver [$load getName]
    if {[dict exists $loads_of [$load getName]]} {
      continue
    }
    dict set loads_of [$load getName] {}
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name loads} $loads_of {
    if {[dict exists $functional $name]} {
      continue
    }
    foreach load $loads {
      if {[dict exists $functional $load]} {
        dict set functional $name 1
        set changed 1
        break
      }
    }
  }
}
set fan_out [dict create]
dict for {name loads} $loads_of {
  if {[dict exists $functional $name] && ![dict exists $queue_registers $name]} {
    dict set fan_out $name [$block findInst $name]
  }
}

set both [dict create]
dict for {name inst} $fan_in {
  if {[dict exists $fan_out $name]} {
    dict set both $name $inst
  }
}
set queue_cells [dict merge $queue_registers $fan_in $fan_out]

# ============================================================================
# Bins over the core
# ============================================================================

# The core is cut into square bins. A bin belongs to the queue when the
# queue's cells (registers and both cones) take at least half of the cell
# area placed in it.
set bin_um 10.0
set bin [expr {int($bin_um * $dbu)}]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]

proc bin_box {column row} {
  list [expr {$::core_x + $column * $::bin}] [expr {$::core_y + $row * $::bin}] \
    [expr {min($::core_x + ($column + 1) * $::bin, [$::core xMax])}] \
    [expr {min($::core_y + ($row + 1) * $::bin, [$::core yMax])}]
}

proc bin_column {x} {
  expr {max(0, min($::columns - 1, int(floor(double($x - $::core_x) / $::bin))))}
}

proc bin_row {y} {
  expr {max(0, min($::rows - 1, int(floor(double($y - $::core_y) / $::bin))))}
}

proc bin_add {key field amount} {
  dict set ::bins $key $field [expr {[dict get $::bins $key $field] + $amount}]
}

set bins [dict create]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lassign [bin_box $column $row] x1 y1 x2 y2
    dict set bins $column,$row [dict create free [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}] \
      macro 0.0 cells 0 area 0.0 queue 0.0 overflow 0 gcells 0]
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[cell_class $inst] ne "macro"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  for {set column [bin_column [$box xMin]]} {$column <= [bin_column [expr {[$box xMax] - 1}]]} {incr column} {
    for {set row [bin_row [$box yMin]]} {$row <= [bin_row [expr {[$box yMax] - 1}]]} {incr row} {
      lassign [bin_box $column $row] x1 y1 x2 y2
      set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
      set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        bin_add $column,$row macro [expr {[um $dx] * [um $dy]}]
        bin_add $column,$row free [expr {-[um $dx] * [um $dy]}]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[cell_class $inst] ni {logic sequential}} {
    continue
  }
  set box [$inst getBBox]
  set key [bin_column [x_centre $box]],[bin_row [y_centre $box]]
  set area [cell_area $inst]
  bin_add $key cells 1
  bin_add $key area $area
  if {[dict exists $queue_cells [$inst getName]]} {
    bin_add $key queue $area
  }
}

set queue_bins {}
set queue_bin [dict create]
dict for {key values} $bins {
  if {[dict get $values area] > 0 && [dict get $values queue] >= 0.5 * [dict get $values area]} {
    lappend queue_bins $key
    dict set queue_bin $key 1
  }
}

# ============================================================================
# Routed wire: design, net groups and bins
# ============================================================================

set routing_layers {M2 M3 M4 M5 M6 M7}

set read_data_nets [dict create]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[string match "rdata_out*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict set read_data_nets [[$iterm getNet] getName] 1
    }
  }
}
set early_write_nets [dict create]
foreach bterm [$block getBTerms] {
  if {[string match "ew_*" [$bterm getName]]} {
    dict set early_write_nets [[$bterm getNet] getName] 1
  }
}
if {[llength $macros] != 12 || [dict size $read_data_nets] != 768 || [dict size $early_write_nets] != 292} {
  error "found [llength $macros] macros, [dict size $read_data_nets] read data nets and\
    [dict size $early_write_nets] early-write nets, not 12, 768 and 292"
}

# Centre-line length of a wire segment by bin: a segment counts in the bins
# that its centre line crosses.
proc add_to_bins {layer x_low y_low x_high y_high} {
  set dx [expr {$x_high - $x_low}]
  set dy [expr {$y_high - $y_low}]
  if {$dx >= $dy} {
    set row [bin_row [expr {($y_low + $y_high) / 2}]]
    set low [expr {$x_low + $dy / 2}]
    set high [expr {$x_high - $dy / 2}]
    for {set column [bin_column $low]} {$column <= [bin_column $high]} {incr column} {
      lassign [bin_box $column $row] x1 y1 x2 y2
      set part [expr {min($high, $x2) - max($low, $x1)}]
      if {$part > 0} {
        dict incr ::bin_wire $column,$row,$layer $part
      }
    }
  } else {
    set column [bin_column [expr {($x_low + $x_high) / 2}]]
    set low [expr {$y_low + $dx / 2}]
    set high [expr {$y_high - $dx / 2}]
    for {set row [bin_row $low]} {$row <= [bin_row $high]} {incr row} {
      lassign [bin_box $column $row] x1 y1 x2 y2
      set part [expr {min($high, $y2) - max($low, $y1)}]
      if {$part > 0} {
        dict incr ::bin_wire $column,$row,$layer $part
      }
    }
  }
}

# Wire segments of a net, each as its layer and shape
proc net_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax] [$shape getLength]]
      }
    }
  }
  return $segments
}

proc net_wire {net} {
  # Centre-line length by layer, in dbu
  set lengths [dict create]
  foreach segment [net_segments $net] {
    dict incr lengths [lindex $segment 0] [lindex $segment end]
  }
  return $lengths
}

set wire_total [dict create]
set wire_read_data [dict create]
set wire_early_write [dict create]
set bin_wire [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set read_data [dict exists $read_data_nets $name]
  set early_write [dict exists $early_write_nets $name]
  foreach segment [net_segments $net] {
    lassign $segment layer x1 y1 x2 y2 length
    dict incr wire_total $layer $length
    if {$read_data} {
      dict incr wire_read_data $layer $length
    }
    if {$early_write} {
      dict incr wire_early_write $layer $length
    }
    add_to_bins $layer $x1 $y1 $x2 $y2
  }
}

proc wire_rows {label lengths} {
  set total 0
  set cells {}
  foreach layer $::routing_layers {
    set length [expr {[dict exists $lengths $layer] ? [um [dict get $lengths $layer]] : 0.0}]
    set total [expr {$total + $length}]
    lappend cells $length
  }
  set shares [lmap length $cells {expr {$total > 0 ? 100.0 * $length / $total : 0.0}}]
  line "%-24s %8.0f %8.0f %8.0f %8.0f %8.0f %8.0f %9.0f" $label {*}$cells $total
  line "%-24s %7.1f%% %7.1f%% %7.1f%% %7.1f%% %7.1f%% %7.1f%%" "  share" {*}$shares
}

heading "Routed signal wire by layer (um)"
line "%-24s %8s %8s %8s %8s %8s %8s %9s" nets {*}$routing_layers total
wire_rows "rdata_out, [dict size $read_data_nets] nets" $wire_read_data
wire_rows "ew_* ports, [dict size $early_write_nets] nets" $wire_early_write
wire_rows "every signal net" $wire_total
line "The rdata_out nets run from the macros' read data pins to their first cells;"
line "the ew_* nets from the port buffers to the pins."

# ============================================================================
# Tracks taken by the power grid
# ============================================================================

# A track counts as taken where a minimum-width wire centred on it would
# come closer to a supply shape than the spacing for that shape's width at a
# long parallel run, over any part of its length, as the track check counts
# M6 and M7. The length share counts the taken length of each track.
proc union_length {spans} {
  set total 0
  set end ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$end ne "" && $low < $end} {
      set low $end
    }
    if {$high > $low} {
      set total [expr {$total + $high - $low}]
      set end $high
    }
  }
  return $total
}

heading "Tracks taken by the supply straps"
line "%-6s %-11s %8s %7s %7s %6s %8s %9s" layer direction "pitch um" tracks shapes taken "share %" "length %"
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [lsort -integer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
  set count [llength $tracks]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set half_width [expr {[$layer getWidth] / 2.0}]
  set span [expr {$horizontal ? [$die dx] : [$die dy]}]
  set taken [dict create]
  set shapes_on_layer 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        incr shapes_on_layer
        if {$horizontal} {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high along_low along_high
        } else {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high along_low along_high
        }
        set reach [expr {[$layer getSpacing [expr {$high - $low}] 1000000000] + $half_width}]
        set first [expr {max(0, int(floor(($low - $reach - [lindex $tracks 0]) / double($pitch))))}]
        set last [expr {min($count - 1, int(ceil(($high + $reach - [lindex $tracks 0]) / double($pitch))))}]
        for {set index $first} {$index <= $last} {incr index} {
          set track [lindex $tracks $index]
          if {$track > $low - $reach && $track < $high + $reach} {
            dict lappend taken $index [list $along_low $along_high]
          }
        }
      }
    }
  }
  set taken_length 0
  dict for {index spans} $taken {
    set taken_length [expr {$taken_length + [union_length $spans]}]
  }
  line "%-6s %-11s %8.3f %7d %7d %6d %8.1f %9.1f" $layer_name [string tolower [$layer getDirection]] \
    [um $pitch] $count $shapes_on_layer [dict size $taken] [expr {100.0 * [dict size $taken] / $count}] \
    [expr {100.0 * $taken_length / ($count * double($span))}]
}

# ----------------------------------------------------------------------------
# M7 strap ends at the north and south edges, where the supply is fed
# ----------------------------------------------------------------------------

heading "M7 straps that reach the north and south die edges"
line "%-5s %-6s %6s %10s %10s %10s %10s" net edge straps "first x" "last x" "pitch" "width"
set m7 [$tech findLayer M7]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set ends [dict create north {} south {}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      if {[$box yMax] >= [$die yMax]} {
        dict lappend ends north [list [x_centre $box] [$box getDX]]
      }
      if {[$box yMin] <= [$die yMin]} {
        dict lappend ends south [list [x_centre $box] [$box getDX]]
      }
    }
  }
  foreach edge {north south} {
    set straps [lsort -integer -index 0 [dict get $ends $edge]]
    set count [llength $straps]
    if {$count == 0} {
      line "%-5s %-6s %6d" [$net getName] $edge 0
      continue
    }
    set first [um [lindex $straps 0 0]]
    set last [um [lindex $straps end 0]]
    line "%-5s %-6s %6d %10.3f %10.3f %10.3f %10.3f" [$net getName] $edge $count $first $last \
      [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}] [um [lindex $straps 0 1]]
  }
}
line "x is the strap's centre line; the die runs from y %.3f to %.3f um." [um [$die yMin]] [um [$die yMax]]

# ============================================================================
# Queue: cells, density, routing and overflow
# ============================================================================

proc group_row {label insts} {
  set count 0
  set area 0.0
  set area_in_bins 0.0
  foreach inst $insts {
    incr count
    set cell [cell_area $inst]
    set area [expr {$area + $cell}]
    set box [$inst getBBox]
    set key [bin_column [x_centre $box]],[bin_row [y_centre $box]]
    if {[dict exists $::queue_bin $key]} {
      set area_in_bins [expr {$area_in_bins + $cell}]
    }
  }
  line "%-28s %7d %10.1f %12.1f%%" $label $count $area [expr {$area > 0 ? 100.0 * $area_in_bins / $area : 0.0}]
}

heading "Queue cells"
line "Registers are the instances named u_queue.*. The write side is the logic in the fan-in"
line "cone of their data pins, the read side the logic in the fan-out cone of their outputs,"
line "each up to the next register, macro or port. The read side holds the compare logic"
line "ahead of the validation registers as well, and the write side the banks' provider select."
line "%-28s %7s %10s %13s" group cells "area um2" "in its bins"
group_row "registers" [dict values $queue_registers]
group_row "write side (fan-in cone)" [dict values $fan_in]
group_row "read side (fan-out cone)" [dict values $fan_out]
group_row "in both cones" [dict values $both]
group_row "queue cells, all" [dict values $queue_cells]

proc sum_bins {keys field} {
  set total 0.0
  foreach key $keys {
    set total [expr {$total + [dict get $::bins $key $field]}]
  }
  return $total
}

set all_bins [dict keys $bins]
set other_bins {}
foreach key $all_bins {
  if {![dict exists $queue_bin $key]} {
    lappend other_bins $key
  }
}

heading "Cell density in ${bin_um} um bins, standard cells without fill, decap and taps"
line "%-22s %5s %10s %8s %10s %10s" bins count "free um2" cells "cells/um2" "cell area"
foreach {label keys} [list "queue bins" $queue_bins "other bins" $other_bins "whole core" $all_bins] {
  set free [sum_bins $keys free]
  set cells [sum_bins $keys cells]
  set area [sum_bins $keys area]
  line "%-22s %5d %10.0f %8.0f %10.3f %9.1f%%" $label [llength $keys] $free $cells [expr {$cells / $free}] \
    [expr {100.0 * $area / $free}]
}
set densest 0.0
foreach key $queue_bins {
  set values [dict get $bins $key]
  if {[dict get $values free] > 0.5 * $bin_um * $bin_um} {
    set densest [expr {max($densest, [dict get $values area] / [dict get $values free])}]
  }
}
line "densest queue bin (over half free): %.1f%% cell area" [expr {100.0 * $densest}]

line ""
line "Map, north at the top: Q queue bin, M macro over half the bin, . other"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set text ""
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    if {[dict exists $queue_bin $key]} {
      append text Q
    } elseif {[dict get $bins $key macro] > [dict get $bins $key free]} {
      append text M
    } else {
      append text .
    }
  }
  line "  %s" $text
}

# Routed wire against the track length of each layer in the bins. The
# macros block M2 to M4, so those layers count only the free part of a bin.
proc track_length {layer_name keys} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set total 0.0
  foreach key $keys {
    lassign [split $key ,] column row
    lassign [bin_box $column $row] x1 y1 x2 y2
    set count 0
    foreach track $tracks {
      if {$horizontal ? ($track >= $y1 && $track < $y2) : ($track >= $x1 && $track < $x2)} {
        incr count
      }
    }
    set length [expr {$count * double($horizontal ? $x2 - $x1 : $y2 - $y1)}]
    if {$layer_name in {M2 M3 M4}} {
      set values [dict get $::bins $key]
      set length [expr {$length * [dict get $values free] / ([dict get $values free] + [dict get $values macro])}]
    }
    set total [expr {$total + $length}]
  }
  return $total
}

heading "Routed signal wire against the track length"
line "%-6s %12s %12s %12s" layer "queue bins" "other bins" "whole core"
foreach layer_name $routing_layers {
  set shares {}
  foreach keys [list $queue_bins $other_bins $all_bins] {
    set wire 0
    foreach key $keys {
      if {[dict exists $bin_wire $key,$layer_name]} {
        incr wire [dict get $bin_wire $key,$layer_name]
      }
    }
    lappend shares [expr {100.0 * $wire / [track_length $layer_name $keys]}]
  }
  line "%-6s %11.1f%% %11.1f%% %11.1f%%" $layer_name {*}$shares
}
line "Track length counts every track, over the straps too; on M2 to M4 the macros' area is left out."

# Overflow of the global route by bin
set handle [open $congestion_path]
set congestion_text [read $handle]
close $handle
set entries [regexp -all {violation type} $congestion_text]
set records [regexp -all -inline \
  {capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} \
  $congestion_text]
if {[llength $records] != 8 * $entries} {
  error "read [expr {[llength $records] / 8}] of $entries entries of $congestion_path"
}
foreach {match capacity usage excess x1 y1 x2 y2} $records {
  set key [bin_column [expr {round(($x1 + $x2) / 2.0 * $dbu)}]],[bin_row [expr {round(($y1 + $y2) / 2.0 * $dbu)}]]
  bin_add $key gcells 1
  bin_add $key overflow $excess
}
heading "Global route overflow ($congestion_path)"
line "%-22s %8s %10s %12s" bins gcells overflow "per 1000 um2"
foreach {label keys} [list "queue bins" $queue_bins "other bins" $other_bins "whole core" $all_bins] {
  set free [sum_bins $keys free]
  set overflow_sum [sum_bins $keys overflow]
  line "%-22s %8.0f %10.0f %12.2f" $label [sum_bins $keys gcells] $overflow_sum \
    [expr {1000.0 * [sum_bins $keys gcells] / ($free + [sum_bins $keys macro])}]
}

# ============================================================================
# Clock to the macros
# ============================================================================

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [x_centre $box] [y_centre $box]
}

proc plain {name} {
  string map {\\ {}} $name
}

set clock_edge [sta::time_sta_ui [lindex [[get_clocks core_clk] waveform] 0]]
set macro_clock_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no late rising arrival at [get_full_name $pin]"
      }
      lassign [pin_location $pin] x y
      lappend macro_clock_pins [list [expr {$arrival - $clock_edge}] [get_full_name $pin] $x $y]
    }
  }
}
if {[llength $macro_clock_pins] != 24} {
  error "found [llength $macro_clock_pins] macro clock pins, not 24"
}

heading "Clock insertion at the macro clock pins, limit 350 ps"
line "%-52s %10s %10s %9s" pin "x um" "y um" "ps"
foreach entry [lsort -real -index 2 $macro_clock_pins] {
  lassign $entry insertion name x y
  line "%-52s %10.2f %10.2f %9.1f" $name [um $x] [um $y] $insertion
}
set sorted [lsort -real -index 0 $macro_clock_pins]
line "least %.1f ps, most %.1f ps, spread %.1f ps" [lindex $sorted 0 0] [lindex $sorted end 0] \
  [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]

# Path from the clock pin to the northeast macro: the last in x, then y
set northeast [lindex [lsort -real -index 3 [lsort -real -index 2 $macro_clock_pins]] end]
set pin [get_pins [lindex $northeast 1]]
set stages {}
while {1} {
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set port [get_ports -quiet -of_objects $net]
  set lengths [net_wire $db_net]
  set stages [linsert $stages 0 [list $pin $driver $port $db_net $lengths]]
  if {[llength $driver] == 0} {
    break
  }
  set cell [get_cells -of_objects $driver]
  set pin ""
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $input clocks]]} {
      set pin $input
    }
  }
  if {$pin eq ""} {
    error "no clocked input on [get_full_name $cell]"
  }
  if {[llength $stages] > 40} {
    error "the clock path to [lindex $northeast 1] has over 40 stages"
  }
}

heading "Clock path from core_clk to [lindex $northeast 1]"
line "%-34s %-22s %8s %8s %9s %9s %9s" "driver" "cell" "x um" "y um" "net um" "to load" "arrival"
set total_net 0.0
set total_reach 0.0
set buffers 0
foreach stage $stages {
  lassign $stage load driver port db_net lengths
  set net_length 0.0
  dict for {layer length} $lengths {
    set net_length [expr {$net_length + [um $length]}]
  }
  if {[llength $driver]} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set from [pin_location $driver]
    incr buffers
  } else {
    set name [get_full_name $port]
    set master port
    set box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
    set from [list [x_centre $box] [y_centre $box]]
  }
  set to [pin_location $load]
  set reach [um [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]]
  set total_net [expr {$total_net + $net_length}]
  set total_reach [expr {$total_reach + $reach}]
  line "%-34s %-22s %8.2f %8.2f %9.1f %9.1f %9.1f" $name $master [um [lindex $from 0]] [um [lindex $from 1]] \
    $net_length $reach [expr {[get_property $load arrival_max_rise] - $clock_edge}]
}
line "%d cells on the path, %.1f um of driver-to-load distance summed, %.1f um of routed nets" \
  $buffers $total_reach $total_net
line "Positions are the driving pins'. Net length is the whole net's, its branches to other"
line "loads included, and the arrival is at the load of each stage."

# ============================================================================
# Power and drop from the sign-off record
# ============================================================================

# The tool's own interpreter has no package path, so tcllib's json is found
# through the system Tcl's.
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}
set handle [open $record_path]
set record [json::json2dict [read $handle]]
close $handle

heading "Power and static drop (sign-off record $record_path)"
line "verdict %s" [dict get $record verdict]
line "%-28s %10s" figure value
foreach key {power_mw macro_power_mw clock_power_mw sequential_power_mw combinational_power_mw \
  leakage_power_mw ir_drop_pct ir_drop_mv} {
  if {![dict exists $record figures $key]} {
    error "the sign-off record has no figure $key"
  }
  line "%-28s %10.3f" $key [dict get $record figures $key]
}
set supply 0.7
line "%-28s %10.1f" "current per rail mA" [expr {[dict get $record figures power_mw] / $supply}]
foreach item [dict get $record checks power items] {
  if {[dict get $item name] eq "total"} {
    line "power basis: %s" [dict get $item text]
  }
}
set drops 0
foreach item [dict get $record checks ir items] {
  if {[string match "drop/*" [dict get $item name]]} {
    line "%s: %s (%s)" [dict get $item name] [dict get $item text] [dict get $item status]
    incr drops
  }
}
if {$drops != 2} {
  error "the sign-off record gives $drops drop items, not 2"
}

set handle [open $table_path]
set rows [split [string trim [read $handle]] "\n"]
close $handle
if {[lindex $rows 0] ne [join {instance cell internal_w switching_w leakage_w total_w} "\t"]} {
  error "line 1 of $table_path is not the expected header"
}
line ""
line "Macro power (%s)" $table_path
line "%-48s %9s" instance "mW"
set macro_rows 0
foreach row [lrange $rows 1 end] {
  lassign [split $row "\t"] instance cell internal switching leakage total
  if {$cell eq "fakeregfile_128x64"} {
    line "%-48s %9.3f" $instance [expr {$total * 1e3}]
    incr macro_rows
  }
}
if {$macro_rows != 12} {
  error "$table_path lists $macro_rows macros, not 12"
}

close $figures
