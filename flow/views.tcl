# ============================================================================
# views.tcl
# Liberty timing model of the block at one corner
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_ODB, SPEF, CORNER (slow, typical or
# fast), SDC (the hand-off constraints of the func mode), MODEL_SDC, LIB_OUT
# and PADS. Each corner is written from a session of its own, since with
# several corners loaded a view takes the clock-to-output of the slow one.
source [file join [file dirname [info script]] views_libraries.tcl]
set corner $::env(CORNER)

# Constraints of the model
# The port driving cell would be counted into every arc, so it is left out.
# The model writer also drops the paths that a generated clock launches
# (fl_valid and ew_valid came out 107 ps short at SS), so axi_clk is left
# undefined: the divider gate then passes core_clk with the same latency,
# and every arc counts from core_clk, as the model's arcs do anyway.
set kept {}
foreach command [sdc_commands $::env(SDC)] {
  if {[regexp {^set_driving_cell } $command]} {
    continue
  }
  if {[regexp {^(create_generated_clock|set_clock_uncertainty|set_propagated_clock) .*axi_clk} $command]} {
    continue
  }
  lappend kept [string map {{[get_clocks {axi_clk}]} {[get_clocks {core_clk}]}} $command]
}
if {[lsearch -regexp $kept axi_clk] >= 0} {
  error "axi_clk is still named in the model's constraints: [lsearch -inline -regexp $kept axi_clk]"
}
write_text $::env(MODEL_SDC) [join $kept \n]\n

read_corner_liberty $::env(PLATFORM_DIR) $corner
read_db $::env(DESIGN_ODB)
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)

write_timing_model -library_name vpu_$corner $::env(LIB_OUT)

# Output-to-output arcs
# The model writer does not follow an arc from one output of a cell to
# another (a full adder's CON to SN), so a port whose worst path takes one
# comes out optimistic. Each port's slack is taken with those arcs and again
# with them disabled, and the differences are written to PADS for the
# model's setup and hold arcs. Outputs would need their clock-to-output
# tables moved instead, which is not done, so a difference there stops the
# view.
proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

set output_arcs {}
set first_cell {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![dict exists $first_cell $master]} {
    dict set first_cell $master $cell
  }
}
dict for {master cell} $first_cell {
  foreach edge [get_timing_edges -of_objects $cell] {
    set from [get_property $edge from_pin]
    set to [get_property $edge to_pin]
    if {[get_property $from direction] eq "output" && [get_property $to direction] eq "output"} {
      dict set output_arcs "$master [get_property $from name] [get_property $to name]" 1
    }
  }
}
puts "views: [dict size $output_arcs] output-to-output arcs in the block's cells"

set with_arcs [port_slacks [all_inputs -no_clocks]]
set with_outputs [port_slacks [all_outputs]]
foreach arc [dict keys $output_arcs] {
  lassign $arc master from to
  puts "views: disabled $master $from to $to"
  set_disable_timing -from $from -to $to [get_lib_cells */$master]
}
set without_arcs [port_slacks [all_inputs -no_clocks]]
set without_outputs [port_slacks [all_outputs]]
dict for {port values} $with_outputs {
  foreach with $values without [dict get $without_outputs $port] {
    if {($with eq "INF") != ($without eq "INF") || ($with ne "INF" && abs($with - $without) > 0.01)} {
      error "output $port changes with the output-to-output arcs: $values, [dict get $without_outputs $port] without"
    }
  }
}

set table [open $::env(PADS) w]
puts $table "port\tsetup_rise_ps\tsetup_fall_ps\thold_rise_ps\thold_fall_ps"
dict for {port values} $with_arcs {
  set pads {}
  foreach with $values without [dict get $without_arcs $port] {
    if {$with eq "INF" || $without eq "INF"} {
      if {$with ne $without} {
        error "port $port is timed only with or only without the output-to-output arcs"
      }
      lappend pads 0
      continue
    }
    set pad [expr {$without - $with}]
    if {$pad < -0.01} {
      error "port $port gains [format %.3f [expr {-$pad}]] ps when the output-to-output arcs are disabled"
    }
    lappend pads [format %.3f [expr {max($pad, 0.0)}]]
  }
  puts $table "$port\t[join $pads \t]"
}
close $table
