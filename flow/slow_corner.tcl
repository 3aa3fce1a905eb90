# ============================================================================
# slow_corner.tcl
# Layout views and corner Liberty for own timing sessions
# ============================================================================

# Sessions of our own read a saved step alone: the Liberty of the three
# flavours in use at one corner (the releases that the platform names) and
# the macros' view, then the database, the constraints and the wire values.
# Behind the clock tree the constraints are read with the tree marked as
# built, so that the port budgets count from the mean clock arrival.
proc load_corner {corner platform_dir design_odb sdc {parasitics placement} {tree_built 0}} {
  set lib_dir $platform_dir/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {LVT SLVT RVT} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib$suffix
    }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_db $design_odb
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default        { read_spef $parasitics }
  }
}

proc load_slow_corner {platform_dir design_odb sdc} {
  load_corner slow $platform_dir $design_odb $sdc
}
