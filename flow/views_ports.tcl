# ============================================================================
# views_ports.tcl
# Port slack of the block or of its Liberty model
# ============================================================================

# Environment: PLATFORM_DIR, CORNER, NETLIST, SPEF, SDC (the hand-off
# constraints of the func mode) and REPORT, and MODEL to time the model in
# place of the block. Both sessions take the same port constraints, so a
# port's slack difference is the model's error on that port.
source [file join [file dirname [info script]] views_libraries.tcl]

# Block or model
if {[info exists ::env(MODEL)]} {
  read_liberty $::env(MODEL)
  set wrapper [file rootname $::env(REPORT)]_wrapper.v
  write_model_wrapper $::env(NETLIST) $wrapper
  read_verilog $wrapper
  link_design vpu_model
} else {
  read_corner_liberty $::env(PLATFORM_DIR) $::env(CORNER)
  read_verilog $::env(NETLIST)
  link_design vpu
}

# Port constraints
# The model was written without the port driving cell, so neither session
# has it. The model keeps only the lines that name ports and clocks of its
# own, since its arcs hold the tree, the inner clocks and the macros'
# derates. The reset's bound with clock latency ignored has no Liberty arc,
# so both sessions leave it out and time the reset as a plain input. Every
# budget is then replaced by a zero delay against core_clk, so that a
# port's slack shows its arc.
proc model_keeps {command inner_clocks} {
  if {![regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_case_analysis|set_timing_derate|set_load|set_false_path|set_max_delay) } $command]
      || [regexp {get_(pins|cells|lib_cells|nets)} $command]} {
    return 0
  }
  set words [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $command]
  foreach clock $inner_clocks {
    if {$clock in $words} {
      return 0
    }
  }
  return 1
}

set commands [sdc_commands $::env(SDC)]
set inner_clocks {}
foreach command $commands {
  if {[regexp {^create_generated_clock .*-name\s+(\S+)} $command -> name]} {
    lappend inner_clocks $name
  }
}
set kept {}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay |^set_driving_cell } $command]
      || [regexp {^set_max_delay .*-ignore_clock_latency} $command]} {
    continue
  }
  if {[info exists ::env(MODEL)] && ![model_keeps $command $inner_clocks]} {
    continue
  }
  lappend kept $command
}
set port_sdc [file rootname $::env(REPORT)].sdc
write_text $port_sdc [join $kept \n]\n
read_sdc $port_sdc
set_input_delay  0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
if {![info exists ::env(MODEL)]} {
  read_spef $::env(SPEF)
}

# Slack of each port
set clock_ports [lmap object [all_inputs] {
  if {[lsearch -exact [all_inputs -no_clocks] $object] >= 0} continue
  get_full_name $object
}]
set table [open $::env(REPORT) w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
  set object [get_ports $port]
  set direction [expr {$port in $clock_ports ? "clock" : [get_property $object direction]}]
  puts $table "$port\t$direction\t[get_property $object slack_max]\t[get_property $object slack_min]"
}
close $table
