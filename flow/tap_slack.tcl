# ============================================================================
# tap_slack.tcl
# Worst slack of the paths through each named net and of the endpoints
# that it reaches, at one mode and corner
# ============================================================================

# Environment: PLATFORM_DIR, CONSTRAINTS, DESIGN_ODB, MODE, CORNER, SPEF,
# NETS (a file of net names, one a line, # for comments), OUTPUT (a port
# whose paths through each net are also reported) and REPORT. A name that
# matches no net fails the run. Each line of REPORT is tab-separated: net,
# endpoints reached, worst setup and hold slack through the net, worst setup
# and hold slack of the endpoints reached, and worst setup and hold slack
# through the net to OUTPUT, in ps; "none" where no path exists.

source [file join [file dirname [info script]] slow_corner.tcl]
load_corner $::env(CORNER) $::env(PLATFORM_DIR) $::env(DESIGN_ODB) \
  $::env(CONSTRAINTS)/$::env(MODE).sdc $::env(SPEF) 1

# The worst of the paths found, one for each path group
proc path_slack {delay args} {
  set worst none
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$worst eq "none" || $value < $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.1f $worst]}]
}

proc pin_worst {pins property} {
  set worst none
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || $value > 1e20} {
      continue
    }
    if {$worst eq "none" || $value < $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.1f $worst]}]
}

set names {}
set handle [open $::env(NETS)]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend names $line
  }
}
close $handle
if {[llength $names] == 0} {
  error "tap_slack: $::env(NETS) names no net"
}

set output [get_ports $::env(OUTPUT)]
set report [open $::env(REPORT) w]
puts $report "# mode $::env(MODE) corner $::env(CORNER) design $::env(DESIGN_ODB)"
puts $report "net\tendpoints\tsetup_through\thold_through\tsetup_endpoints\thold_endpoints\tsetup_to_$::env(OUTPUT)\thold_to_$::env(OUTPUT)"
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "tap_slack: no single net is named $name"
  }
  set ends [get_fanout -from $net -endpoints_only -flat]
  set row [list $name [llength $ends] \
    [path_slack max -through $net] [path_slack min -through $net] \
    [pin_worst $ends slack_max] [pin_worst $ends slack_min] \
    [path_slack max -through $net -to $output] [path_slack min -through $net -to $output]]
  puts $report [join $row \t]
  puts "tap_slack: [join $row { }]"
}
close $report
