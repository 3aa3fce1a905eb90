# ============================================================================
# check_clock_tree.tcl
# Clock insertion delay and skew over every sink
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_DEF (or DESIGN_ODB), SPEF, SDC. Run from
# the project root, since the constraints source files by relative path.

set insertion_limit_ps [dict create core_clk 350.0 axi_clk 420.0]
set skew_limit_ps 80.0
set macro_clock_pins {rclk wclk}
set shown_sinks 3

proc finish {code text} {
  puts $text
  exit $code
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the environment variable $name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$name names $::env($name), which cannot be read"
  }
  return $::env($name)
}

proc load_design {} {
  set platform [required PLATFORM_DIR]
  set spef [required SPEF]
  set sdc [required SDC]

  # Slow corner of the three flavours, and the macros' only view
  set lib_dir $platform/lib/NLDM
  set libraries {}
  foreach flavour {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
  }
  if {[llength $libraries] != 15} {
    error "found [llength $libraries] slow-corner libraries under $lib_dir, not 15"
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib

  # Layout: a database, or a DEF with the technology, cell and macro LEF
  if {[info exists ::env(DESIGN_ODB)] && $::env(DESIGN_ODB) ne ""} {
    read_db [required DESIGN_ODB]
  } else {
    set def [required DESIGN_DEF]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_def $def
  }

  read_spef $spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# A clock net that the parasitics miss would be timed with no wire at all.
proc unannotated_clock_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missed {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [llength [get_property $pin clocks]]} {
      lappend missed $name
    }
  }
  return $missed
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins of edge-triggered cells, so that clock gates, whose
# latch is level-sensitive, stay out, and the clock pins of every block in
# the layout.
proc clock_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] [list $pin register]
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  foreach master [lsort -unique $masters] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
      set found {}
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in $::macro_clock_pins} {
          dict set sinks [get_full_name $pin] [list $pin macro]
          lappend found [get_property $pin lib_pin_name]
        }
      }
      if {[llength $found] != [llength $::macro_clock_pins]} {
        error "macro [get_full_name $cell] has the clock pins {$found}, not {$::macro_clock_pins}"
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------

proc measure {} {
  set groups [dict create]
  set unclocked {}
  dict for {name entry} [clock_sinks] {
    lassign $entry pin kind
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]

    # Sinks behind the divider see both clocks along one path, and count
    # under axi_clk.
    if {"axi_clk" in $clocks} {
      set group axi_clk
    } elseif {"core_clk" in $clocks} {
      set group core_clk
    } else {
      lappend unclocked $name
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no late rising arrival at $name"
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $group] waveform] 0]]
    dict lappend groups $group [list [expr {$arrival - $edge}] $name $kind]
  }
  return [list $groups $unclocked]
}

proc summary {entries} {
  set sorted [lsort -real -index 0 $entries]
  set macros [llength [lsearch -all -index 2 $sorted macro]]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  list [llength $sorted] $macros $latest $earliest [expr {$latest - $earliest}] $sorted
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

if {[catch {
  load_design
  set_cmd_units -time ps
  set missed [unannotated_clock_drivers]
  if {[llength $missed]} {
    error "the parasitics miss [llength $missed] clock nets, such as the one driven by [lindex $missed 0]"
  }
  lassign [measure] groups unclocked
} message]} {
  puts "error: $message"
  finish 2 "FAIL clock tree: the check could not run"
}

puts "clock tree at the slow corner with [file tail $::env(SPEF)]"
puts "arrival: late arrival of the rising edge at each sink, with the constraints' derates"
puts "sinks: clock pins of edge-triggered registers and the macros' rclk and wclk pins"
puts [format "%-9s %7s %7s %14s %12s %9s %12s %11s  %s" \
  clock sinks macros "insertion ps" "earliest ps" "skew ps" "limit ins." "limit skew" result]

set failures {}
set sorted_of [dict create]
foreach clock {core_clk axi_clk} {
  if {![dict exists $groups $clock]} {
    lappend failures "$clock reaches no sink"
    puts [format "%-9s %7d %7s %14s %12s %9s %12.0f %11.0f  %s" $clock 0 - - - - \
      [dict get $insertion_limit_ps $clock] $skew_limit_ps FAIL]
    continue
  }
  lassign [summary [dict get $groups $clock]] count macros latest earliest skew sorted
  set limit [dict get $insertion_limit_ps $clock]
  set verdict pass
  if {$latest > $limit} {
    lappend failures [format "%s insertion %.1f ps is over %.0f ps" $clock $latest $limit]
    set verdict FAIL
  }
  if {$skew > $skew_limit_ps} {
    lappend failures [format "%s skew %.1f ps is over %.0f ps" $clock $skew $skew_limit_ps]
    set verdict FAIL
  }
  puts [format "%-9s %7d %7d %14.1f %12.1f %9.1f %12.0f %11.0f  %s" \
    $clock $count $macros $latest $earliest $skew $limit $skew_limit_ps $verdict]
  dict set sorted_of $clock $sorted
}

foreach clock [dict keys $sorted_of] {
  set sorted [dict get $sorted_of $clock]
  foreach {label entries} [list latest [lreverse [lrange $sorted end-[expr {$shown_sinks - 1}] end]] \
                                earliest [lrange $sorted 0 [expr {$shown_sinks - 1}]]] {
    foreach entry $entries {
      lassign $entry arrival name kind
      puts [format "  %-8s %-8s %8.1f ps  %s (%s)" $clock $label $arrival $name $kind]
    }
  }
  set macro_arrivals [lmap entry $sorted {
    if {[lindex $entry 2] ne "macro"} continue
    lindex $entry 0
  }]
  if {[llength $macro_arrivals]} {
    puts [format "  %-8s macros   %8.1f to %.1f ps over %d clock pins" $clock \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] [llength $macro_arrivals]]
  }
}

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks see neither clock, such as [lindex $unclocked 0]"
}
foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures]} {
  finish 1 "FAIL clock tree: [llength $failures] limits missed"
}
finish 0 "PASS clock tree: insertion and skew within limits for core_clk and axi_clk"
