# ============================================================================
# views_libraries.tcl
# Corner Liberty and procedures of the view sessions
# ============================================================================

# The Liberty of the three flavours in use at one corner, the releases that
# the platform names, and the macros' view. A sequential library found in
# seq_dir is read from there instead.
proc read_corner_liberty {platform_dir corner {seq_dir ""}} {
  set lib_dir $platform_dir/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {LVT SLVT RVT} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
      set name asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib$suffix
      if {$seq_dir ne "" && [file exists $seq_dir/$name]} {
        read_liberty $seq_dir/$name
      } else {
        read_liberty $lib_dir/$name
      }
    }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# One SDC command a line, continuation lines joined
proc sdc_commands {path} {
  split [string map [list "\\\n" " "] [read_text $path]] \n
}

# A top module with the block's ports around one instance of its model,
# taken from the port declarations of the block's netlist
proc write_model_wrapper {netlist path} {
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?\S+\s*;} [read_text $netlist]]
  if {![llength $declarations]} {
    error "no port declarations in $netlist"
  }
  set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
  set text "module vpu_model ([join $names {, }]);\n"
  foreach line $declarations {
    append text "  [string trim $line]\n"
  }
  append text "  vpu u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);\n"
  append text "endmodule\n"
  write_text $path $text
}
